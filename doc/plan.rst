Fairway-SCB slice
=================

The slice is a shared, read-only, non-blocking cache between sixteen graph and sparse engines and the fabric router of one accelerator cluster.
The SoC carries sixteen slices.
Each slice has sixteen request ports, four banks of 16 KB (256 lines of 64 bytes, two-way set-associative), a cuckoo-hashed miss unit in every bank, and one AXI4 read channel for misses.
It is built in ASAP7 at 1.2 GHz as one flat block, ``scb_slice``, in a long outline of about 4.35 to 1.
There are two revisions from one floorplan: A0 (base) and B0, which adds a four-entry stash to each bank's miss unit.

This note is the specification.
The ports, the configuration window and what is seen at the ports in every case are in doc/interface.rst, and the SoC's side is in doc/integration.rst.
The miss handling follows "Non-blocking caches and MSHRs" (section 3, MSHR organization and same-line merging) and "Cuckoo-hashed MSHRs for FPGA accelerators" (section 3, cuckoo hashing and chained subentries).

Data flow
---------

A request enters at its port on the north edge, crosses to the bank of its address over the request crossbar, looks up the bank's tags, and on a hit reads one 64-bit word from a data SRAM.
The word travels back along the length on the bank's response lane to the requesting port's quadrant and leaves through the port's output register.
A miss leaves the hit pipeline into the bank's miss queue.
The miss unit merges it into a pending entry or inserts a new entry and issues an AXI4 read.
The line returns as two 256-bit beats, crosses into the core clock domain, and is installed.
The bank's chain walker then returns the word of every waiting request over the same lane.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``scb_req_port``
     - 16
     - Input register, two-entry skid buffer, registered ready gated by the core reset pin, configuration decode on port 0
   * - ``scb_req_xbar``
     - 1
     - Per quadrant and bank a round-robin arbiter into a quadrant register, credit-based channels to FIFOs at the bank end
   * - ``scb_bank``
     - 4
     - Bank arbiter, tag and data arrays, hit pipeline, miss queue, fill handling, chain walker, response credits
   * - ``scb_mshr``
     - 4
     - Two cuckoo-hashed tables of 32 entries, valid bits, insertion with displacement, held entry
   * - ``scb_subentry``
     - 4
     - 64 rows of three waiting requests, free list, chains
   * - ``scb_resp_xbar``
     - 1
     - One lane per bank along the length, lane FIFOs at every quadrant, round-robin pick per port, credits back to the banks, configuration lane into port 0
   * - ``scb_cfg``
     - 1
     - Configuration registers and counters at the west end, broadcast over registered paths
   * - ``scb_axi_rd``
     - 1
     - AR arbitration, asynchronous FIFOs for AR and R, line assembly, one-line fill queue per bank, reset handshake, outstanding-read drain, replay
   * - wrappers
     - 
     - ``scb_sram_tag`` (fakeram7_128x64), ``scb_sram_data`` (fakeram7_256x256), ``scb_rf_mshr`` (fakeregfile_32x46), ``scb_rf_sub`` (fakeregfile_64x64), ``scb_icg``, ``scb_sync``, ``scb_reset_sync``

Each bank has six macros: a tag SRAM, two data SRAMs, two miss tables and a subentry store, so four banks give 24 macros.
The kit has no views that match these pins, so the simulation models of the four macros are our own (models/).

Request path
------------

Each port has an input register and a two-entry skid buffer.
``req_ready`` comes from a register that is high while the buffer will hold at most two requests after the next edge, and it is gated at the port by ``core_rst_n`` so that no request is taken in a cycle in which the reset is asserted.
Ports 1 to 15 also hold ready low while ``CTRL.enable`` is 0.
Port 0 sends configuration accesses to ``scb_cfg`` instead of the crossbar and accepts nothing more until their response has been issued.

The sixteen ports form four quadrants of four ports.
In every quadrant a round-robin arbiter for each bank picks one of the port heads that target that bank and loads the quadrant register (edge 1).
From there a request crosses the length to a small FIFO at the bank end of its channel, which is bypassed when empty, so the bank's arbiter sees the new request in cycle 1.
The bank's arbiter grants one channel head a cycle, round robin over the quadrants, starting with the quadrant after the one it granted last.
No grant crosses the length in one cycle, because the quadrant arbiter spends a channel credit when it sends and the bank end returns it through a register.

The credit loop of a channel is three cycles (send in cycle c, taken at the bank in c+1, credit pulse registered in c+2, counted at the quadrant in c+3), so each channel has three credits and a three-entry bank-end FIFO.
A channel then carries one request a cycle, so a quadrant can keep a bank busy on its own.

Bank pipeline
-------------

A request accepted at edge 0 meets these registers when it meets no contention.
The engine samples ``resp_valid`` at edge 7, so the hit latency is 7 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - Port input register
     - North edge, at the port
   * - 1
     - Quadrant register, after the quadrant arbiter
     - North band over the quadrant
   * - 2
     - Tag SRAM address, hash indices (bank arbiter and hashes in cycle 1)
     - Bank
   * - 3
     - Data SRAM address ``{set, way}``, miss flag (tag compare and way select in cycle 2)
     - Bank channel
   * - 4
     - 64-bit word register (one 256-bit half read in cycle 3, word selected)
     - Bank channel
   * - 5
     - Lane register over the target quadrant
     - North band
   * - 6
     - Port output register, ``resp_valid`` high
     - North edge

Tag compare and the way select share cycle 2, because only the way bit of the data address waits for the compare.

Response path and credits
-------------------------

Each bank drives one response lane along the length.
At each quadrant the lane ends in a lane register and a FIFO, one per bank, which is bypassed when empty.
Each port picks one lane head a cycle among those that target it, round robin over the four banks and, on port 0, the configuration lane.
Two hits for one port that reach its quadrant in the same cycle from two banks therefore wait in their own lanes and never collide.

A bank grants a request only while it holds a response credit for the request's quadrant, and spends it at the grant.
A request that misses returns its credit at the tag stage.
A word that leaves a lane at a quadrant sends a credit pulse back to its bank through a register at the quadrant.
Fill words of the chain walker spend and return credits in the same way.

The credit loop is six cycles: a grant in cycle 1 reaches the lane at edge 5, leaves it at edge 6 at the earliest, and its credit is counted at the bank at edge 7 and used in cycle 7.
Each bank therefore has six credits for each quadrant, and every lane FIFO holds six words (a lane register and six entries, 74 bits each: port within the quadrant, ID and data).
With fewer credits a quadrant that uses a single bank would get fewer than one grant a cycle, which review finding S1 showed for two credits (0.4 a cycle).
The lane FIFOs are the largest storage outside the banks (16 x 6 x 74 bits), and their storage is clock gated.

The chain walker sends one fill word a cycle when the word register stage is free and it holds a credit for the word's quadrant.
It counts every cycle in which it cannot send, for any reason.
After eight such cycles the bank grants no request until the word has been sent, so that credits come back to the walker and a pipeline slot opens three cycles later.

Miss unit
---------

A miss leaves the hit pipeline at edge 3 into a four-entry miss queue, so hits behind it keep their fixed latency.
The bank stops granting while the queue could overflow.
The key of a miss is its 32-bit line address within the bank, ``{addr[39:15], addr[14:8]}``.

Each bank has two tables of 32 entries, one 32x46 register file each, with the valid bits in flip-flops.
An entry holds the key, the entry's index in the other table (so that a displaced entry needs no second hash), the first row of its chain of waiting requests and the number of subentries used in that row.
The two indices of a key come from two different functions, so that keys that collide in one table are spread in the other.
Both mix the key with its own seed and fold it to five bits.

.. code-block:: text

   hash0(key, seed0):
     m = key ^ ({key[15:0], key[31:16]} & {seed0, seed0})
     index0 = m[4:0] ^ m[9:5] ^ m[14:10] ^ m[19:15] ^ m[24:20] ^ m[29:25] ^ {3'b000, m[31:30]}

   hash1(key, seed1):
     m = key ^ ({key[7:0], key[31:8]} & {seed1, seed1})
     index1 = m[4:0] ^ {m[8:5], m[9]} ^ {m[12:10], m[14:13]} ^ {m[16:15], m[19:17]}
              ^ {m[20], m[24:21]} ^ m[29:25] ^ {2'b00, m[31:30], 1'b0}

The second function rotates each five-bit group by its position in the key.
A seed bit of 1 adds a rotated key bit into the fold, so a seed changes which keys collide and not only where they land.

One controller owns the table ports and serves misses and fills one at a time.
Nothing else is issued while an insertion run goes on, and a run lasts at most limit + 1 cycles.
Between runs the ports serve, in this order, a fill lookup, a retry of the held entry, the read scan, and a miss lookup.
A waiting fill is therefore taken before the next miss lookup but never inside a run.
Every lookup, for a miss or a fill, compares the key with both table entries, the entry written at the same edge as the read (from a last-write register, whose key compare is done a cycle early) and the held entry, and reads the valid bits at compare time.
No lookup overlaps a run, so the step register needs no comparator, and the protocol model passes without that compare.

- A miss whose line is pending merges: its subentry (port, ID and word, 15 bits) is appended to the chain's last row, or to a new row from the free list.
- A miss to a new line inserts. It takes the free slot of either table, else it writes table 0 and moves the displaced entry to the step register. Each displacement step, from one table's registered read data to the other table's read address, takes one cycle, and so does the merge compare against the entry being written in that cycle. Neither can be pipelined, and both are among the longest paths of the bank.
- After ``LIMIT`` displacements the entry left over stays in the held-entry register, which every lookup and fill compares. The bank then takes no request and starts no miss lookup. Every fill that frees a table slot while an entry is held sets ``retry_pending``, and the retry inserts the held entry again. It takes one of its own slots if either is free, and otherwise starts a new insertion run, during which ``held_valid`` is low and the bank may grant in the cycles that the fill's two pipeline slots leave free. An entry that this run leaves over, which may be another line, is held again. With limit 0 a retry that finds both slots full leaves the entry held, and the fill of the held line frees it in any case. This is stricter than the protocol model, which lets merges go on, and it cannot deadlock because fills keep their priority.
- An insertion that finds both slots full cancels the table operation issued in the same cycle, which costs that operation one cycle.
- Each valid entry has an issued bit, which moves with the entry when it is displaced. A scanner sends one AR for every valid entry whose bit is clear, so reads of entries that were inserted while the fabric side was in reset leave once it is back, and a replay clears every bit.

Subentry store
~~~~~~~~~~~~~~

Waiting requests sit in a 64x64 register file, three subentries to a row (bits 14:0, 29:15 and 44:30), with the next row's number in bits 50:45 and a last-row flag in bit 51.
A table entry holds the key in bits 31:0, the index in the other table in 36:32, the first row of the chain in 42:37 and the number of slots used in that row in 44:43.
New rows are linked in front of the chain, so only the first row is ever partly filled, and appending one subentry is a masked write.
The walker returns the newest row first, which the interface allows.
Free rows are kept as a 64-bit map with a priority encoder, and a miss lookup waits while no row is left for it.
A bank holds up to 64 pending lines and 192 waiting requests, and a merge waits while no row is free.

Fills
-----

Beats are paired by ``axi_rid`` and ``axi_rlast`` in the core domain after the crossing.
A first beat opens a line and drops any partial one, and a last beat that does not match the open line is dropped and counted.
A complete line goes to a one-line fill queue of its bank (bank from ``rid[1:0]``), so one line of a walking bank waits in its queue without holding other banks' fills.
A line completes only while its bank's queue is free, so a second complete line of that bank holds the R FIFO, and every fill behind it, until the walk ends.

A fill is first looked up by its key.
A fill that matches no entry is dropped, counted and not installed.
Otherwise the entry is freed and the fill takes two slots of the bank pipeline.
The first reads the set's tags and picks the victim way, and the second writes the tag word and both data halves, unless the line is already present.
A fill takes way 0 if it is invalid, else way 1 if it is invalid, else the way of the set that a hit or an installed fill used less recently.
Because these slots are in pipeline order, hits granted before the fill read the old line and hits granted after it read the new one.
The walker then returns the words of the chain from the line buffer, one a cycle, and frees each row after its last subentry.

A miss that saw the tag before a fill's write and reaches the miss unit after that fill freed its entry allocates again.
Its own fill later finds the line present, returns its words and installs nothing, so a line is never held in two ways.
A fill with an error response returns its words but is not installed, and is counted.

Configuration
-------------

``scb_cfg`` sits at the west end beside port 0 and holds the registers and counters of doc/interface.rst.
Enable goes to the ports, and the seeds, the limit and (in B0) the stash enable go to the banks, over registered paths.
Hit, miss, unmatched-fill and fill-error pulses come back from the banks and the dropped-beat pulse from the AXI side, each from a register.

Port 0 accepts nothing while a configuration access is open.
A ``CTRL`` write is answered once the new enable has reached every port.
A guarded write (seeds and limit) is refused at once while enable is 1.
Otherwise ``scb_cfg`` waits until every port buffer, the request crossbar, every bank pipeline and every miss queue has been empty for eight consecutive cycles, and then applies the write only if every bank also reports its tables, held entry and fill path empty (in B0 its stash too) and every fill queue is empty.
Review finding S2 showed why the wait is needed: a read of an uncached line accepted just before the write would otherwise carry indices from the old seed into a table that is looked up with the new one.

Measured from the accepting edge ``t`` of the access, when no earlier request of port 0 is still in the port, the response is sampled by the engine at ``t+4`` for a read or a refusal at once and at ``t+6`` for a ``CTRL`` write.
A guarded write in a slice that stays quiet is answered at ``t+16`` when it is applied and at ``t+14`` when it is refused after its wait.

Clock crossing
--------------

``fabric_clk`` drives only the AXI side: the AR output register, the R input register, the write end of the R FIFO, the read end of the AR FIFO and the count of outstanding reads.
The AR FIFO holds four 34-bit keys and the R FIFO eight 292-bit beats, enough to cover the pointer round trip at one beat a fabric cycle.
Pointers cross in Gray code through two-flop synchronizers (``scb_sync``), and FIFO words are read only after their pointer has crossed.

Each crossing FIFO is reset as a whole.
A reset of either domain, however short, raises a request that its own domain holds until the other end acknowledges that it is in reset.
An end clears its pointers only while the other end is also in reset and leaves reset only after both resets are released, so neither side ever reads a pointer that jumped (review finding S4).
When the core end enters reset, for either reset, the open line and the fill queues are emptied.

Resets and modes
----------------

Both resets are synchronous.
``core_rst_n`` passes two registers before it reaches the core logic, and ``req_ready`` and ``resp_valid`` are gated by the pin itself, so no port takes or gives anything in a reset cycle.
The ready registers need four consecutive high samples of the pin, so the first accepting edge after a reset is ``r+4``, where ``r`` is the first edge at which the pin is sampled high.

After a core reset alone the fabric side keeps its count of outstanding reads, which runs from the AR handshake to the handshake of the last beat.
While that count is nonzero or an AR still waits in its output register, the fabric side drains: ``axi_rready`` is high, every beat is dropped uncounted, and no new AR leaves (review finding S5).
A fabric reset clears the count, because the router forgets its reads.

After either reset, once the core end of the crossing has left reset, every bank runs a replay scan that marks each pending entry, and every marked entry sends one read.
No read leaves a bank while the core end is in reset or the scan is running, and no insertion run starts during the scan (review finding R5).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - ``core_clk`` 833.3 ps, ``fabric_clk`` 1 ns
     - In use
   * - ``shift``
     - 1
     - Both 10 ns
     - Held high

Every flip-flop is a scan flip-flop after layout.
Chains are stitched by location after the first placement, within one clock domain each, 32 on ``core_clk`` and 4 on ``fabric_clk``, of at most 1,000 flip-flops, and none ends on a synchronizer's first stage.
Clock gates (ICG cells with their test enable on ``scan_en``) gate only inner wide storage: the lane FIFOs, the fill queues, the first half of an assembling line, the R FIFO entries and the line buffers.
Registers on port paths (skid buffers, port output registers, the AXI input and output registers) are never gated, so the port registers share one ungated tree (review finding R8).

Floorplan
---------

The outline is long and narrow, wedged between the engine row to the north and the fabric router row to the south.
Its size follows from the base netlist at 53% utilization (standard cells, counted at their scan area, and macros over the core), with the aspect held near 4.35 to 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - First full netlist (runs/synth-1.rst, runs/place-1.rst)
   * - Macro area
     - 25,540 um2
     - 25,542 um2
   * - Standard cells at scan area
     - 9,000 to 11,000 um2
     - 18,391 um2
   * - Core area at 53%
     - about 67,000 um2
     - 82,893 um2
   * - Core
     - about 540 x 124 um
     - 599.67 x 138.24 um (4.34 to 1); at RTL freeze 599.40 x 137.97 um

The RTL was frozen at commit 6b9596a, the last change to rtl/.
Since then an RTL change needs a reason from a report, a review finding or a failing test.
The outline was fixed from the synthesized netlist of that RTL (106,459 cells, 30,210 flip-flops):

- macros 25,542 um2 and standard cells 18,285 um2, with every flip-flop counted at the area of its scan twin;
- core area (25,542 + 18,285) / 0.53 = 82,692 um2;
- core height 137.97 um, the height that gives 4.35 to 1 rounded to whole rows, which is more than the 124 um that the SRAMs and the least band need;
- core width 599.40 um, more than the 546.6 um that the macro row and the least AXI gap need;
- a margin of 2.16 um on every side, so the die is 603.72 x 142.29 um.

The outline, pin positions and macro placement stay as they are for revision B0.

- The 24 SRAMs stand in one row flush with the south core edge: two mirrored bank pairs, pair 0/1 at the west edge and pair 2/3 at the east, with the AXI gap between them (130.79 um on the first full netlist, at least 77.7 um for the 384 AXI pins at 0.192 um).
- In each bank the two data SRAMs (33.25 x 84 um) face one 24 um channel that holds the 512-bit fill and read datapath.
- The tag SRAM, both miss tables and the subentry store stack into one column 83.2 um high beside the data pair, and the columns of a pair face each other across a 20 um logic strip that holds both banks' control.
- Gaps beside a macro hold rows of at least 14 um, so every row has taps (review finding R10).
- The band above the macros holds the port registers along the north edge, the quadrant arbiters, the lane FIFOs and the bank pipeline control.
- Request and response pins stand on the north edge in port order, port 0 at the west end, one 37.48 um slot a port. AXI pins stand on the south edge in the gap, and clocks, resets and scan on the west edge.

flow/README.rst gives the coordinates, orientations and pin layers.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only the power mesh.
Power enters at bumps on a 50 um grid for each rail, assumed over the slice, and each bump is given to sign-off as points along the M9 straps under its pad (signoff/scb_slice.power.toml, made by scripts/bump_sources).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a pair (um)
     - Where
   * - M1, M2
     - rails
     - 0.54
     - Every row
   * - M5
     - 0.12
     - 5.4, 2.7 over the SRAMs, 0.675 over the register files
     - Reaches the macros' M4 rails
   * - M6
     - 0.288
     - 5.4, 2.7 over the register files
     - Whole core
   * - M7
     - 0.544
     - 10.8, 2.7 over the register files
     - Whole core
   * - M8
     - 1.6
     - 5.4 over the macro row, 21.6 above it
     - Whole core
   * - M9
     - 1.6
     - 10 for each rail, every fifth strap under a bump column
     - Whole core

The macro row draws three quarters of the power at sign-off, which adds the specification's IR figures (6 mW for each data SRAM and 2 mW for each other macro) to the macros' Liberty power. That gives the register files 8.58 mW each on 100 to 230 um2, a current density 11 to 25 times that of the data SRAMs, so they get a grid of their own up to M7, and M9 runs every 10 um per rail so that M8 carries their current at most 5 um.
flow/README.rst derives each layer from that current, and runs/route-8.rst gives the trials.
Review finding R9 estimated 3.1% of drop with one source point a bump, over the 3% limit, which is why the bumps are spread along their straps.

Clock trees
-----------

``core_clk`` enters at the west edge.
A trunk runs to the die centre on M6 and M7 with a double-width rule, then splits into a balanced tree to the four bank centres, and the tree builder finishes each bank.
The macro clock pins join the register tree after it is built, each through a buffer of its own on the net above the nearest register leaf, so that a macro is clocked with the registers around it and not on a tree of its own.
The data SRAMs join one level higher, because their inputs need 50 ps of hold and their read data has time to spare, and in B0 a gated macro joins through its gate.
Core skew must stay within 60 ps over every register and macro clock pin, and the port registers within the sign-off window (5% of the period) along the whole north edge.
``fabric_clk`` runs from the west edge to the fabric logic in the AXI gap alone.

Timing budget
-------------

The core period is 833 ps, with 25 ps of setup uncertainty and 5% derates on cells and wires.
The macros have 218 ps clock-to-output and 50 ps setup and hold in a typical-only view, derated by 10%.

- Cycle 1 crosses up to 500 um of wire from a quadrant register to the far bank, with the bank arbiter and both hashes.
- Cycle 2 is the tag read, the compare and the data address (about 600 ps by estimate).
- Cycle 4 crosses the length again on the lane.
- The displacement step and the merge bypass are one cycle each by requirement.

Port budgets are 330 ps outside the block on the engine ports and 450 ps on the AXI ports, counted from the mean clock arrival at the port registers.
The reset pins gate ports along the whole north edge, so their budgets are what that path leaves.
The first derivation took 833.3 - 330 - 25 - 343 = 135 ps for ``core_rst_n``, kept at 120 ps, and 180 ps for ``fabric_rst_n`` (runs/reset-probe.rst).
On route-7 the routed paths are 301 ps to the far engine port and 209 ps to the AXI pins, which leave 177 ps and 316 ps, and the budgets stay at 120 ps and 180 ps.
Both delays of such a path count from one register's clock pin. Sign-off takes that pin's late arrival at both ends of a setup check, so its latency cancels, while the router's timer takes the early one for the output delay and reads the ``core_rst_n`` paths up to 93 ps short in its repair stages. The failing-endpoint report and the layout gate read them as sign-off does (tools/README.rst, Timer).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Banks (``NUM_BANKS``)
     - 4
     - Each bank takes one request a cycle, and the slice must accept four
   * - Skid buffer
     - 2 entries a port
     - Registered ready
   * - Request channel credits and bank-end FIFO
     - 3
     - Three-cycle credit loop
   * - Response credits and lane FIFO
     - 6
     - Six-cycle credit loop
   * - Miss queue
     - 4
     - Misses leave the hit pipeline without stalling it
   * - Miss tables
     - 2 x 32 entries
     - Requirement
   * - Subentry rows
     - 64 x 3
     - Requirement
   * - Fill queue
     - 1 line a bank
     - One line of a walking bank waits without holding other banks' fills (review finding R11)
   * - R FIFO
     - 8 beats
     - Pointer round trip at one beat a fabric cycle
   * - AR FIFO
     - 4 keys
     - 
   * - Scan chains
     - 32 core, 4 fabric
     - At most 1,000 flip-flops a chain

``NUM_BANKS`` was kept at 4 after the first synthesis gave 108,527 cells against the estimate of 74,000.
Two or three banks would come nearer the estimate, but could not accept four requests a cycle, which is a goal of the specification.
Most of the excess is storage outside the banks that the review added or sized (lane FIFOs 9,745 flip-flops with their registers, AXI side 5,505, request crossbar 3,272).

Bank stalls
-----------

.. list-table::
   :header-rows: 1

   * - Stall
     - Condition
   * - No grant for quadrant q
     - No response credit for q
   * - No grant at all
     - The miss queue, the request in stage 2 and the miss in stage 3 could make five; a held entry exists; the walker has waited eight cycles; one of a fill's two pipeline slots
   * - No miss lookup
     - A held entry exists; the replay scan runs; no subentry row is left for it
   * - No fill lookup
     - The line buffer, the install slots or the walker are busy

A fill is taken from the fill queue (``fill_take``) two cycles after its lookup starts.
``quiet`` and ``empty`` lag the bank by one cycle, which the eight-cycle wait of a guarded write covers.

Verification
------------

The reference model (tb/scb_ref.sv) and the self-checking testbench (tb/scb_tb.sv, tb/scb_fabric.sv) are written from doc/interface.rst and this note.
Every response is checked for data, ID and exactly-once delivery, and the fabric model answers reads out of order with random latency and checks every AR.
The runs are the ``plusargs`` of design.json and all pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained hits from all ports, every bank requested every cycle; prints ``FIGURE accepts_per_cycle`` and gives the activity for power
   * - ``quadrant``
     - Each quadrant requests a single bank; four accepted a cycle (review finding S1)
   * - ``latency``
     - Isolated hits on every port and bank, ``FIGURE hit_latency_cycles``; two banks answer one port in one cycle (R1, R2), and each bank's arbiter turns to another quadrant after a grant
   * - ``miss``
     - Misses and merges, a merge in the cycle before the fill's lookup, a long chain on one bank while the other banks' fills arrive (R3, R11)
   * - ``displace``
     - Displacement to the limit and a held entry, fills for displaced lines during the run, limits 0 and 1 (R4)
   * - ``core_reset``
     - Core reset in mid-traffic with valid held across the asserting edge, one-cycle resets at several phases, a reset between the beats of a fill, memory changed across the reset, an access in the first accepting cycle (R6, R7, S4, S5)
   * - ``fabric_reset``
     - Fabric reset in mid-traffic with misses pending and displacement active, likewise (R5, R6, R7, S4).
       A one-cycle reset swept in core cycles around the fill lookup of a line with three waiters, in a table and held at ``LIMIT`` 0, from before the line reaches its fill queue to after the take (a probe inside the slice showed once that every cycle of the lookup is hit)
   * - ``config``
     - Enable, guarded writes accepted and refused, a seed write right after a port-0 read of an uncached line, counters, refusals (S2)
   * - ``axi``
     - Out-of-order fills, error responses, an unmatched line, a stray last beat
   * - ``starve``
     - Continuous hits from one quadrant to one bank while its fill words wait for the same quadrant (S3)
   * - ``random`` (two seeds)
     - Mixed traffic over all ports with a small footprint

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and runs the bench on each.
On the frozen RTL the bench caught all 30 of the general draw (one more was proved equivalent, and one that acts only in scan mode was set aside) and 17 of the 20 in control logic.
Each survivor was applied to a copy of the RTL, where the runs were repeated alone and in lockstep with the unchanged slice, comparing every output in every cycle.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check
     - Result
   * - Bank 2's round-robin pointer moves in every cycle instead of only at a grant (``take`` stuck at 1 in the update of ``round``, scb_bank.v)
     - ``latency`` run. On every bank, the quadrant granted last yields to another quadrant whose request arrives in the same cycle, after idle gaps of 0 to 3 cycles
     - Caught. The run failed on the copy with 10 errors (the quadrant granted last was taken first) and passes on the RTL
   * - The R FIFO's read-side clear ignores its own read pointer (mutant 91, ``read_gray == 0`` stuck at 1 in ``rclear`` of ``u_axi_rd.u_r_fifo``, scb_async_fifo.v)
     - Unit bench ``tb_async_fifo`` of the FIFO alone with the R FIFO's parameters, ``make mutant-bench MUTANT=91`` at seeds 1 to 20. Each run draws its clocks (read 0.3 to 3.5 times the write frequency, jitter, stretched periods) and applies 200 resets of either side or both in traffic. ``rclear`` may be high only with the read pointer at zero and ``rempty`` high, and the read end may leave the crossing reset only with its pointer at zero in the cycle before. The bench holds back a request that starts while the previous acknowledge is still high. With the slice's own rule, which ends such a request on the stale acknowledge, it fails on the RTL at 9 of 20 seeds (tests/unit/README.rst). The equivalence check against the RTL on the AXI4 read side (``make mutant-equivalence MUTANT=91``) ended undecided (exit 2) after 1,248 s
     - Caught by ``tb_async_fifo`` at all 20 seeds, with 155 to 359 errors a seed (125 to 416 under Verilator), the first ``rclear high with the read pointer at 14 and rempty 0``. It passes on the RTL at the same seeds in both simulators. The clear check fails at any clock ratio, the slice's 1.2 and 1.0 GHz included, whenever the write pointer comes round to zero with words in the FIFO. The exit check fails once each at seeds 1, 19 and 20, where three read clock edges fall within one write clock cycle after the write end has seen the read end's request, and the next read period spans a whole write cycle. The copy's read end then leaves reset at the edge that clears its pointer, one edge before the RTL's, and the pointers agree afterwards, so no word is lost, repeated or stale. In the slice ``rclear`` counts only while the core end is in reset, and the core end's clear also needs the AR FIFO's pointers at zero, which the same pointer reset clears. The slice's bench and ``tb_axi_rd`` pass on the copy
   * - Beats are read from the R FIFO while the core end is in reset (mutant 95, ``~core_end_rst`` stuck at 1 in ``fifo_read``, scb_axi_rd.v)
     - Unit bench ``tb_axi_rd``, all tests. No beat leaves the R FIFO after the edge at which the core end enters reset, up to and including the edge at which it leaves (Interface of the slice, Crossing reset). ``make mutant-bench MUTANT=95`` runs it on the copy
     - Caught. The unit bench failed on the copy with 78 errors at seed 1, the first ``a beat left the R FIFO with the core end in reset (read pointer 10 to 11)``, and with 81 to 94 at seeds 2 to 6. It passes on the RTL at seeds 1 to 6, where the core end entered reset with beats waiting 11 to 19 times. The twelve runs of the slice's bench still pass on the copy, because the beats read early are dropped as the pointer reset drops them in the RTL. The rule was settled from the frozen RTL, where the read pointer holds for the whole stay, so the fabric end sees it at zero either from its entry or two ``fabric_clk`` edges after the pointer reset. On the copy the pointer moves, which in lockstep moved the end of the crossing reset by one ``fabric_clk`` cycle and the replay pulse with it

In the last whole sign-off run its check caught 30 of the general draw and 18 of the 20 in control logic, with the two R FIFO mutants left.
Since then, copies of the RTL with mutants 91 and 95 (``tests/mutants/mutate.py``) were run by the project's bench and unit benches, and mutant 91 also by the equivalence check.
Sign-off redraws its mutants, and its whole run has not been made on these checks, so its own count is not restated here.
The unit bench's ``reset_pairs`` case (``make unit-case TEST=reset_pairs``), which starts a second reset while the first request's acknowledge is still high, fails on A0.
B0's crossing reset holds such a request back until the old acknowledge has fallen, and the case passes on B0 (``make b0-unit-case TEST=reset_pairs``), as do ``tb_axi_rd`` and ``tb_async_fifo`` (``make b0-unit-bench``).

The units also have benches of their own (tb/scb_bank_tb.sv for the bank, tests/unit/ for the ports, crossbars, configuration and AXI side).
Two Murphi models check the message protocol and one bank's miss unit cycle by cycle before the RTL (doc/models.rst, ``make model``, outside CI).

Revisions
---------

A0 is the base.
B0 adds a four-entry, fully associative stash to each bank's miss unit, which takes the entry left over when displacement reaches its limit, so the bank stalls only when the stash is full.
Every miss lookup and every fill also compares the stash, and ``CTRL.stash_enable`` turns it on.
B0 also mends the AXI4 read side's crossing reset (eco/b0_reset.patch), whose fault A0 keeps (Interface of the slice, Crossing reset).
B0 is a patch in eco/ applied to a copy of the frozen A0 RTL, with the same outline, pins and macro placement, and a sign-off configuration of its own with the same limits and a ``[frozen]`` table.
The stash is specified in the next section.
From release 1.1, B0 also gates the macro clocks (Macro clock gates (B0)).

Stash (B0)
----------

In B0 each bank's miss unit has a stash of four entries in flip-flops beside its two tables.
An insertion run that reaches the limit leaves one entry over, which A0 keeps in the held-entry register while the bank stalls.
In B0 that entry moves on into a free stash entry in the next cycle, and the bank keeps taking requests.
A stash entry stays until its fill frees it and never returns to a table.
The bank stalls only while an entry is held and the stash is full or disabled.

Every lookup, for a miss or a fill, compares its key with the stash keys in its issue cycle and registers the result.
The compare cycle uses that register, so no stash logic lies between a table's read data and a table's pins, and A0's merge compare and displacement step keep their one-cycle paths.
With ``cfg_stash_en`` at 0 and the stash empty, the miss unit does exactly what A0's does in every cycle.

Stash entry
~~~~~~~~~~~

A stash entry holds what a table entry holds except the index in the other table, which an entry that never returns to a table does not need.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``stash_valid``
     - 1
     - The entry holds a pending line
   * - ``stash_key``
     - 32
     - Line address within the bank, as bits 31:0 of a table entry
   * - ``stash_row``
     - 6
     - First row of the chain, as bits 42:37
   * - ``stash_slots``
     - 2
     - Slots used in the first row, as bits 44:43
   * - ``stash_issued``
     - 1
     - The line's read has been issued, as the issued bit of a table entry

Only the valid and issued bits are reset.
The four entries take 168 flip-flops a bank.
They are loaded through enable multiplexers rather than clock gates, so the stash adds no clock gate. Release 1.1 of B0 adds gates on macro clock ports alone (Macro clock gates (B0)).

Entries in and out
~~~~~~~~~~~~~~~~~~

An entry enters the stash only from the held-entry register, by a move.

- Every leftover lands in the held-entry register exactly as in A0, from the last step of a run (``step_hold``) or, with limit 0, from the insertion itself (``hold_new``).
- The held entry moves into the lowest free stash entry while ``cfg_stash_en`` is 1 and an entry is free (``move_wanted``). The move copies the key, first row, slot count and issued bit, and clears ``held_valid``.
- A move takes a cycle in which the lookup stage holds no lookup, and nothing is issued in a cycle in which ``move_wanted`` is 1.
- A0 issues nothing in the cycle that ends a run or in which an insertion finds both slots full, so the lookup stage is always empty in the cycle after a leftover. A held entry that the stash can take therefore lives for exactly one cycle.
- A held entry that waits because the stash was full or disabled moves one or two cycles after a fill frees a stash entry or ``cfg_stash_en`` rises, as soon as the lookup stage is empty.
- A held entry that cannot move is retried into a table when a fill frees a table slot, as in A0. Retries are issued only while ``move_wanted`` is 0.

A moving entry takes the held entry's issued bit, or 1 when the held entry's read is captured in the move cycle, and 0 when the replay pulse falls in it, as A0 does for a retry.

An entry leaves the stash by its fill, whose lookup takes the entry's chain and clears ``stash_valid``, or by a core reset, which clears every ``stash_valid`` and ``stash_issued`` bit with the rest of the core state.
A fabric reset keeps the entry and its waiters, and the replay sends its read again.

Lookups
~~~~~~~

A line is in at most one place (a table slot, the held entry or one stash entry), so at most one compare of a lookup hits. No lookup overlaps a run, so the step register is not compared, as in A0.

- A miss whose line matches a stash entry merges into it exactly as into a table entry. Its subentry goes into the first row if that row has a free slot, or starts a new row from the free list linked in front of the chain, and ``stash_row`` and ``stash_slots`` are updated at the end of the compare cycle.
- A fill whose line matches a stash entry hands the entry's first row and slot count to the walker (``fill_row``, ``fill_slots``), sets ``fill_match`` and clears ``stash_valid``. It is installed and walked as the fill of a table entry.
- A fill that matches no table entry, held entry or stash entry is dropped and counted in ``FILL_UNMATCHED``.
- The stash is compared whatever the value of ``cfg_stash_en``.

Pipeline
~~~~~~~~

A lookup keeps A0's two stages, the issue cycle (table read addresses registered) and the compare cycle (read data compared, table write decided), and its subentry write follows in the next cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - A0, unchanged
     - Stash
   * - Issue
     - Op chosen (fill, retry, scan, miss), table read addresses, ``last_key_match``
     - ``issue_key`` compared with every ``stash_key``, each result ANDed with its ``stash_valid`` and registered with the lookup as ``l1_stash_hit`` (four bits). Nothing is issued while ``move_wanted`` is 1, and a move takes a cycle whose lookup stage is empty
   * - Compare
     - Table compare with the write bypass, held compare, merge or insertion, table write, fill result
     - ``stash_match`` is ``l1_stash_hit & stash_valid``. A miss with a match merges into the stash entry, and A0's decision sees ``l1_miss`` gated off. A fill with a match frees the entry
   * - Subentry write
     - A0's subentry write registers
     - A stash merge writes through subentry write registers of its own, which share the store's write port through a multiplexer after the registers

The stash is kept off A0's critical paths as follows.

- The key compare runs from the stash registers and ``issue_key`` to a register, like the ``last_key_match`` compare that A0 already has in the issue cycle.
- In the compare cycle ``stash_match`` is two gates from registers. It gates ``l1_miss`` where A0's decision starts (``merge``, ``insert_op``, ``hold_new``, ``row_alloc`` and the subentry write), so a stash merge reaches neither the table write enables nor the table data.
- The fill result registers (``fill_match``, ``fill_row``, ``fill_slots``) take the stash in the same register-fed leg as the held entry.
- The free list's allocate input gains an OR term from the stash merge. This is the only stash gate behind a table's read data, and it ends at the free list's flip-flops, not at a macro.
- The displacement step and the read addresses of a run are untouched.

B0's synthesis and layout timing must show, for each miss table, the same worst path from its read data to its pins as A0, passing no stash cell.

The closed A0 layout (route-8) leaves these margins on the miss unit's paths that the stash joins, worst setup slack at SS in the functional mode over the four banks, from sign-off's timing run on route-8 (runs/signoff-3.rst, per-endpoint slacks of ``timing/func/SS``):

.. list-table::
   :header-rows: 1

   * - Cycle
     - A0 endpoints
     - Slack (ps)
     - What B0 adds there
   * - Issue
     - Table read addresses (``u_table0``, ``u_table1``), from the issued bits of the scan
     - 31.6, 39.9
     - "Nothing issued while ``move_wanted``": ``move_wanted`` must be a register, ANDed into the issue enable only
   * - Issue
     - ``ar_key`` (AR key multiplexer)
     - 89.9
     - The stash's key leg of ``stash_capture``
   * - Issue
     - ``last_key_match``, ``l1_key``, ``l1_sub``, ``last_data``
     - 100.0, 138.8, 101.5, 62.0
     - The key compare against the four stash entries, built like ``last_key_match`` beside it
   * - Compare
     - ``issued0``, ``issued1``, ``step_key``, ``step_row``, ``step_slots``, from the table read data
     - 70.3 to 75.3
     - Nothing: the displacement step is untouched
   * - Compare
     - ``free_rows``, ``free_map`` (row allocation)
     - 78.1, 85.6
     - The stash merge's OR term on the free list's allocate input
   * - Compare
     - ``bypass1``, ``bypass0``
     - 75.6, 99.6
     - Nothing
   * - Compare
     - ``valid0``, ``valid1``, ``held_*``, ``retry_pending``, ``sub_address_q``, ``sub_slot_q``, ``run``
     - 98.2 to 134.6
     - ``stash_match`` gating ``l1_miss`` at the start of the decision
   * - Compare (fill)
     - ``fill_row``, ``fill_slots``, ``fill_match``
     - 100.8, 133.8, 135.8
     - The stash leg of the fill result

The tightest are the table read addresses: the stash must add nothing to the issue decision but one registered term.
Each of these endpoint groups must keep at least half its A0 margin in B0's synthesis and layout timing, or the stash part that joins it moves a cycle.

Each case in which the stash changes while a lookup is in flight has a rule:

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - A fill frees a stash entry in the issue cycle of a lookup for the same line
     - ``l1_stash_hit`` is masked by the valid bits of the compare cycle. A miss then inserts again and issues a second read, which the interface allows for a miss that meets the fill of its line
   * - A move writes a stash entry in the issue cycle of a lookup for the same line
     - Cannot happen, because nothing is issued while ``move_wanted`` is 1. A lookup issued before the move finds the line in the held entry at its compare, and one issued after it finds the line in the stash
   * - A lookup in its compare cycle merges into the held entry, or frees it, in the cycle of a move
     - Cannot happen, because a move needs an empty lookup stage
   * - A merge into a stash entry in the cycle before another lookup of the same line
     - No bypass is needed, because the stash fields are flip-flops read in the compare cycle and already hold the merge
   * - A merge into a stash entry in the cycle before its fill's lookup (R3 for the stash)
     - Likewise. The merge's subentry write lands in the cycle after its compare, and the walker reads a chain two edges after its last lookup at the earliest, as in A0
   * - A stash entry freed and written again between a lookup's issue and compare
     - Cannot happen, for the second rule above. The issue-cycle compare also includes the valid bit, so the old key of a freed entry never hits

A stash merge does not cancel the issue of its cycle, because it never starts a run, which A0's ``squash`` is there for.
``rows_ok`` counts a stash merge in the compare cycle like any other miss, so a miss lookup is issued only while a row is left for it.

Stalls
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stall
     - A0
     - B0
   * - No grant at all
     - A held entry exists
     - A held entry exists and the stash is full or disabled (``held_stall``)
   * - No miss lookup
     - A held entry exists
     - As in A0, which lasts one cycle when the stash takes the entry
   * - Nothing issued
     - During a run, and in the compare cycle of an insertion that finds both slots full
     - Also while ``move_wanted`` is 1

With a full stash the leftover stays held and the bank stalls until a fill frees a stash entry, into which the held entry moves, or any table slot, after which it is retried as in A0 (Miss unit).
``held_stall`` is ``held_valid`` ANDed with the OR of ``~cfg_stash_en`` and a register that holds "stash full" from the cycle before. ``cfg_stash_en`` is itself a register, so the grant path gains two gates on early inputs, and a bank whose enable falls in the cycle of a leftover stalls at once, as A0 does.
Because of that register the bank grants again by the second cycle after the compare cycle of the fill that freed a stash entry.
The lag never lets a miss insert past a held entry, because miss lookups wait on ``held_valid`` itself.

Stash enable
~~~~~~~~~~~~

``CTRL.stash_enable`` reaches the banks as ``cfg_stash_en`` over the registered path of the other settings, and a ``CTRL`` write is answered once the new value is in force in every bank.
The enable decides only whether a held entry may move into the stash.
Entries already in the stash stay, are compared, take merges and leave by their fills whatever its value.

- Cleared while the stash holds entries, it lets them drain by their fills, and new leftovers stay held and stall the bank as in A0.
- Set while an entry is held, it lets that entry move into a free stash entry as soon as the lookup stage is empty.

We chose this over a guarded write for three reasons.
A ``CTRL`` write with its reserved fields 0 is always applied, and ``scb_cfg`` already treats the bit so.
A guarded write is refused while the slice is enabled, so software would have to stop all traffic to change the bit.
Unlike a seed or the limit, the enable never changes where an existing entry is looked up, so a change cannot lose a request in flight. The pipeline model writes the enable at any edge to check this.

Read issue and replay
~~~~~~~~~~~~~~~~~~~~~

A stash entry is unissued when ``stash_valid`` is set and ``stash_issued`` clear, and only an unissued entry sends its read, from its own registers, as the held entry does (``stash_capture``), without the table ports. A free entry keeps its old key and bits, which count for nothing.
The AR register takes the held entry first, then the lowest unissued stash entry, then the scan.
``stash_capture`` has the conditions of ``held_capture`` and needs no unissued held entry.
An unissued stash entry comes from a leftover of limit 0 whose read had not left before the move, or from a replay.

After a fabric reset the replay pulse clears the ``stash_issued`` bit of every valid stash entry with the table and held bits.
The replay scan sweeps the tables as in A0 and ends when it has swept them. No read leaves during the scan, and after it each stash entry keeps its waiters and sends its read again once by ``stash_capture``, after the held entry and before the reads of the marked table entries.
Moves go on during the replay.
A moving entry carries its issued bit, and stash entries are picked by their bits rather than swept in order, so no entry can slip behind the scan (R5).
Fills of reads issued before the reset find their entries or are dropped, as in A0.

Sizes and cost
~~~~~~~~~~~~~~

The cost is measured on two synthesized netlists made by the same synthesis script and SDC: A0 from rtl/ (the netlist of the RTL freeze) and B0 from eco/b0_rtl.patch at commit 3a781ec, with ``make b0-report``.
The netlist is flat, so each unnamed gate is counted in the unit of the nearest register or macro that it drives (scripts/unit_cells), and the counts include the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - A0 cells
     - B0 cells
     - Change
     - A0 flip-flops
     - B0 flip-flops
   * - ``g_bank[*].u_bank``, four banks
     - 40,703
     - 43,785
     - +3,082
     - 7,700
     - 8,456
   * - of which ``u_mshr``
     - 13,294
     - 16,425
     - +3,131
     - 1,732
     - 2,488
   * - of which ``u_subentry``
     - 2,129
     - 2,187
     - +58
     - 392
     - 392
   * - of which the rest of the bank
     - 25,280
     - 25,173
     - -107
     - 5,576
     - 5,576
   * - ``g_port[*]``, sixteen ports
     - 8,387
     - 8,355
     - -32
     - 2,415
     - 2,415
   * - ``u_req_xbar``
     - 9,064
     - 9,053
     - -11
     - 3,320
     - 3,320
   * - ``u_resp_xbar``
     - 36,128
     - 36,241
     - +113
     - 10,081
     - 10,081
   * - ``u_cfg``
     - 2,541
     - 2,556
     - +15
     - 607
     - 612
   * - ``u_axi_rd``
     - 9,628
     - 9,656
     - +28
     - 6,080
     - 6,080
   * - Reset tree at the top
     - 8
     - 8
     - 0
     - 7
     - 7
   * - Slice
     - 106,459
     - 109,654
     - +3,195
     - 30,210
     - 30,971

Each miss unit gains 189 flip-flops: 168 in the four entries, 4 for ``l1_stash_hit``, 15 subentry write registers of a stash merge, the stash-full register and ``move_wanted``.
A stash merge shares A0's registered subentry with the table path and writes a constant last-row flag, which saves 16 flip-flops a bank.
``scb_cfg`` adds the enable and its four copies.
The RTL of the other units is unchanged, and their differences (+49 cells in all) come from synthesizing the flat netlist anew and from counting by the nearest register.

B0 has 3.0% more cells than A0 and about 18,850 um2 of standard cells with every flip-flop at the area of its scan twin, 3.1% more than A0's 18,285 um2.
That is under half of the 8% of the requirements. The budget is set by sign-off instead, which fits about 110,000 synthesized cells in one level, so B0 must synthesize to at most 110,000 cells; it has 109,654.
With eco/b0_reset.patch it has 109,820 cells, and the estimate of the layout misses the core clock by 4 ps instead of 3.
With the crossing reset's request following the other side's wanted bit (b0-route-5) it has 109,910 cells by the synthesis tool's count and 109,886 by sign-off's, and the estimate of the layout meets the core clock with 31 ps to spare. The AXI4 read side gains 15 cells, six of them flip-flops, and the other 151 are the spread of synthesizing the flat netlist anew.
If a change to B0 takes it over that ceiling, the subentry write registers of a stash merge go first (the merge then waits a cycle when both paths write), then the stash's own read issue leg (the stash then issues through the scan's key leg).
At the frozen core of 82,700 um2 the utilization counted this way goes from 53.0% to 53.7%, and the routed 58% of route-7 to about 58.7%.
The 32 core scan chains grow by 761 flip-flops to about 846 each, under the limit of 1,000.
B0's release 1.0 adds no pin, SRAM or clock gate. Release 1.1 adds 32 macro clock gates and no pin or SRAM.
Synthesis misses the core clock by 3 ps by its own estimate of the layout, against 19.1 ps to spare for A0, on a path from a miss table's read data to the free list's allocate input.
The estimate moved by about 20 ps either way between equivalent codings of the stash changes (from a 57 ps miss to 6 ps to spare), and the RTL at 81836ed met it by 12.3 ps, so the miss lies within the estimate's spread and B0's layout timing has to settle it.

Figures for verification
~~~~~~~~~~~~~~~~~~~~~~~~

Directed cases need lines that collide.
Under the reset seeds these keys of set 0x15 all have index 18 in table 0 and index 21 in table 1 (from scripts/stash_estimate):

.. list-table::
   :header-rows: 1

   * - Line
     - Key
   * - A
     - 0x00001015
   * - B
     - 0x0000ea15
   * - C
     - 0x00016a15
   * - D
     - 0x00019015
   * - E
     - 0x000a1695
   * - F
     - 0x000aec95
   * - G
     - 0x000b6c95

Missed in this order with every fill held back, they end as follows.

.. list-table::
   :header-rows: 1

   * - ``LIMIT``
     - After
     - Table 0 slot 18
     - Table 1 slot 21
     - Stash
     - Held (bank stalls)
   * - 4
     - C
     - B
     - C
     - A
     - none
   * - 4
     - G
     - F
     - G
     - A, B, C, D
     - E
   * - 1
     - G
     - G
     - B
     - A, C, D, E
     - F
   * - 0
     - G
     - A
     - B
     - C, D, E, F
     - G

With the stash disabled the first leftover is held instead (A after C at ``LIMIT`` 4), and the bank stalls at once.

For random lines, scripts/stash_estimate runs the RTL's insertion at ``LIMIT`` 4 under the reset seeds and keeps a fixed number of lines pending while fills free random entries.

.. list-table::
   :header-rows: 1

   * - Lines pending in a bank
     - Fills after which an entry is held, A0
     - Same, B0
     - Fills after which the stash is full, B0
   * - 32
     - 12.3%
     - 0.2%
     - 2.6%
   * - 40
     - 46.3%
     - 8.1%
     - 39.9%
   * - 48
     - 89.0%
     - 51.0%
     - 86.8%

Filling an empty bank with random lines, an entry is held before the 32nd line in 17.6% of 2,000 sets in A0 and in none in B0, and before the 40th in 59.0% and 0.3%.
The stash helps most between 30 and 45 pending lines a bank, and little above 48.

The bench uses these figures as follows.

- ``stash``: with lines A to G at ``LIMIT`` 4, the bank never raises ``held_stall`` through F, raises it after G, and grants again by the second cycle after the compare cycle of A's fill, while E moves into A's stash entry.
- ``miss_load``: ports 0, 4, 8 and 12 send one hit probe each to their own bank and the other twelve ports keep 13 misses to random lines outstanding each (32 to 36 lines pending a bank), the router answers after 100 to 300 fabric cycles at random, and the run takes 20,000 requests at ``LIMIT`` 4 and the reset seeds, once with ``CTRL.stash_enable`` at 1 and once at 0. It prints ``FIGURE held_stall_cycles`` for each, summed over the banks. It passes if the figure with the stash is at most half of the one without, and the one without is at least 1% of the bank cycles of its run.
- ``workload`` and ``latency``: ``FIGURE accepts_per_cycle`` stays 4.000 and ``hit_latency_cycles`` 7 with the stash enabled, and ``latency`` checks both again while stash entries are pending.

B0 tests
~~~~~~~~

B0's bench keeps to sign-off's twelve runs, so the B0 cases join A0's runs.
The bench reads ``INFO`` at power-up, and on a slice that reports revision 1 the ``latency``, ``core_reset``, ``fabric_reset`` and ``config`` runs add their stash cases after A0's.
B0's list gives every run with stash cases ``+revision=1``, which fails the run where ``INFO`` reports another revision, so these runs also fail on a slice without a stash.
All of A0's cases pass on B0 unchanged with the stash enabled.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - A0's run alone. It gives ``FIGURE accepts_per_cycle`` and the activity for power, so no case is added to it
   * - ``quadrant``
     - A0's run, with ``FIGURE quadrant_accepts_per_cycle``
   * - ``latency +revision=1``
     - A0's run, with ``FIGURE hit_latency_cycles``, then sustained hits at four accepted a cycle and isolated hits answered in 7 cycles while A, B and C of every bank are pending, A in the stash
   * - ``miss``
     - A0's ``miss`` and then A0's ``displace``, whose flooded bank holds at most four entries more in B0
   * - ``core_reset +revision=1``
     - A0's run, then a core reset with a full stash and a held entry, and a one-cycle reset in the cycle of a move. Memory changes across the reset, and requests for the stashed lines afterwards get the new words
   * - ``fabric_reset +revision=1``
     - A0's run, then a fabric reset with four stash entries, two of them unissued (limit 0 leftovers during the reset), and a held entry. Every stashed line is read again exactly once and all waiters are answered
   * - ``config +revision=1``
     - A0's run, then a guarded write refused while only a stash entry is pending
   * - ``axi``
     - A0's run
   * - ``starve``
     - A0's run
   * - ``random``
     - A0's two runs in turn, seed 1 and then seed 2
   * - ``stash +revision=1``
     - The limit reached with a free stash entry (no stall), a full stash (the bank stalls and resumes when a stash entry's fill returns), a held entry retried into a table slot while the stash is full, a miss that merges into a stash entry, a fill that finds its entry in the stash and walks a chain of four waiters over two rows, ``LIMIT`` 0, 1 and 4 with lines A to G.
       Then the ``stash_enable`` cases: ``CTRL.stash_enable`` cleared with four entries in the stash, which drain by their fills while the next leftover stalls the bank, and set again with an entry held, which moves, and writes every 50 to 200 cycles in random traffic with colliding lines
   * - ``miss_load +revision=1``
     - The miss-heavy workload above, with and without the stash, with ``FIGURE held_stall_cycles_stash_on`` and ``held_stall_cycles_stash_off``

A part of a run that was once a run of its own starts on an idle slice with the reset values of ``SEED0``, ``SEED1`` and ``LIMIT``.
Its random draws restart from that run's seeds, and ``fabric_clk`` stretches one low phase to take that run's phase, because several sweeps were set up for the clocks' alignment in their own run.
``+test=displace``, ``+test=stash_enable`` and ``+test=random +seed=N`` still run alone.
The stash cases of ``latency`` print their rate and latency without ``FIGURE``, so each figure comes from a single run.
Built as sign-off builds it (Verilator with ``--binary --timing``), the bench took 13 minutes 51 seconds to compile on three jobs, almost all of it in the one C++ file of the bench's main block, and the twelve runs took 13.3 seconds together, of which ``miss_load`` took 8.7.

The lockstep comparison with A0 stays out of the bench, because sign-off's gate and mutant checks would compile the renamed copy of A0 into every build of the bench.
``make b0-lockstep`` compiles tb/scb_a0_slice.v (written by tb/a0_copy) into the bench with ``SCB_A0_LOCKSTEP`` defined and runs ``+test=a0_lockstep``.
B0 runs with ``CTRL.stash_enable`` written to 0 first, in lockstep with A0 over the random traffic of ``random``, and every output must be equal in every cycle, except ``resp_data`` of accesses to ``CTRL`` and ``INFO``.
Without the define the run fails at once.

The review of the stash (doc/design_review.rst, T1 to T9) adds these cases:

- ``stash``: a merge into a stash entry that takes the last free row while the next miss lookup waits, and one that starts a new row in the cycle before its fill's lookup.
- ``fabric_reset``: the replay pulse and a held read's capture each in the cycle of a move, a replay with four stash entries of which two are unissued (the bank must grant again and every stashed line be read once), and A0's reset swept across a fill lookup repeated for a stash entry.
- ``config``: a guarded write refused while only a stash entry is pending.
- ``stash_enable``: the enable cleared in the cycle of a leftover, after which the bank grants nothing until the entry leaves.

Each counterexample of the stash model (Protocol models, section Stash model) is a case of the ``stash`` run, in its own cases or in its ``stash_enable`` cases, with all rules in place.
In each the testbench also checks that every accepted request gets one response with the word of current memory, that no ``axi_arid`` is presented while a read of that ID is outstanding, and that ``FILL_UNMATCHED`` reads 0 at the end.

Miss to a stashed line (``stash``, stash compare)
  At ``LIMIT`` 0, A, B and C miss, and C moves into the stash.
  A second request for C merges into C's stash entry.
  One read of C is issued, and its fill answers both requests.

Miss to a stashed line with the stash disabled (``stash_enable``, compare while disabled)
  As the case before, but ``CTRL.stash_enable`` is written to 0 after C has moved and before the second request for C.
  The second request merges, one read of C is issued, and C's fill answers both.

Miss in the cycle after its stash entry's fill (``stash``, valid bits at compare)
  1. At ``LIMIT`` 0, A, B and C miss, and C moves into the stash.
  2. A second request for C waits in the miss queue behind the fill of C, so that its lookup issues in the compare cycle of the fill's lookup. The testbench sweeps the request's issue cycle in steps of one cycle over a window around the arrival of C's last beat.

  Both requests are answered once. The second one either merges before the fill or inserts again and reads C a second time, never while the first read is outstanding.

Fill of a leftover in the cycle of its move (``stash``, nothing issued while an entry can move)
  1. At ``LIMIT`` 4, A and B miss, and C's insertion run leaves A over, which moves into the stash in the next cycle.
  2. A's fill is timed so that its lookup would issue in the move cycle. The testbench sweeps the arrival of A's last beat in steps of one cycle over a window around C's run.
  3. A variant fills the stash (A to G), so that E is held, returns A's fill to free its stash entry, and sweeps E's fill around E's move.

  A's and E's waiters are answered once each.

Fill of a held entry in the cycle the enable is set (``stash_enable``, move only with an empty lookup stage)
  1. With ``CTRL.stash_enable`` at 0 and ``LIMIT`` 0, A, B and C miss, and C is held. The bank stalls.
  2. ``CTRL.stash_enable`` is written to 1 so that ``cfg_stash_en`` rises in the compare cycle of C's fill lookup. The testbench sweeps the write in steps of one cycle over a window around the arrival of C's last beat.

  C's waiters are answered once, the bank grants again, and a later miss to C inserts anew and reads C once.

Macro clock gates (B0)
----------------------

From release 1.1, B0 clocks 32 of the 36 macro clock ports through a clock gate of their own, placed in the macro's wrapper.
The tag SRAMs stay on the tree.
Each gate is an ``scb_icg`` whose test enable is ``scan_en``, as for the other gates, and ``scb_mshr`` and ``scb_subentry`` pass ``scan_en`` down to their register files.
The change is eco/b0_rtl_macro_clocks.patch, which ``make b0-tree`` applies after the stash patch, with B0's other patches.
It was first built as a separate power build, which ``B0_POWER=1`` selected in a build folder of its own; the commands below that name that setting are those of the commits they cite, and the same targets without it build the same tree now.
Release 1.0 of B0 (8a7ac96) has no macro gate.

A gate is clocked about 180 ps ahead of its macro at SS (below, Timing), so an enable that settles late in the cycle cannot drive it.
The miss tables and the subentry store are therefore gated by registers that are set a cycle ahead from every term that can raise the port's own enable in the next cycle.
The gate is then open in every cycle in which the port is enabled and in a few more, and the macro's own enable pin still decides the access.
The data halves are gated by their own enable, which comes from registers of the tag stage.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port
     - Gate enable
     - Set at the edge after a cycle with
     - Port's own enable
   * - Data SRAM, words 0 to 3 (``u_data_low``)
     - ``clk``
     - ``(s2_request && !s2_word[2]) || fill_write`` (the ``ce_in`` pin itself)
     - (not a register, see below)
     - ``ce_in``
   * - Data SRAM, words 4 to 7 (``u_data_high``)
     - ``clk``
     - ``(s2_request && s2_word[2]) || fill_write``
     - (not a register)
     - ``ce_in``
   * - Miss tables (``u_table0``, ``u_table1``)
     - ``rclk``
     - ``table_read_open``, one for both tables
     - a lookup in the compare stage, a run, a replay pulse, an unissued table entry, a held entry waiting for its retry, a fill offered, or a miss queued or in the tag stage's miss register
     - ``read0``, ``read1``
   * - Miss tables
     - ``wclk``
     - ``table_write_open``, one for both tables
     - a miss or a retry issued, an insertion that finds both slots full, or a run
     - ``write0``, ``write1``
   * - Subentry store (``u_store``)
     - ``rclk``
     - ``read_open``
     - a fill lookup in the compare stage, a walk start, or a walk (``row_ready``)
     - ``read_enable``
   * - Subentry store
     - ``wclk``
     - ``store_write_open``
     - a miss lookup in the compare stage
     - ``sub_write``

Every term in the third column is a register or comes from registers alone, except the issue of a miss or retry, which is the lookup stage's own load condition.
The four gate registers are cleared by the core reset.
The data halves' enables come from the flip-flops ``s2_request``, ``s2_word``, ``s2_write`` and ``s2_install`` through two gates.

The tag SRAM is not gated.
Its enable is the arbiter's grant (``take``) in a cycle that already carries up to 500 um of request wire and both hashes, and a tag is enabled in about 90% of the cycles of the ``workload`` run, so a gate would save about 1.3 mW.

Why each register covers its port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table read in a cycle needs one of these, each of which the cycle before shows:

- A run step. A run continues from a run, and starts from an insertion that finds both slots full, which is a lookup.
- An insertion that finds both slots full. Its lookup was issued in the cycle before, which needs one of the issue terms below in that cycle.
- An issue of a fill. It needs the fill's hashes (``fill_hash_valid``), which are registered from a fill offered in the cycle before.
- An issue of a retry. It needs a held entry with its retry pending, which were both set already or were set by a lookup or a run.
- An issue of a scan. It needs an unissued entry, which was unissued already, was written by a lookup or a run, or lost its issued bit to a replay pulse.
- An issue of a miss. It needs a queued miss, which was queued already or was in the tag stage's miss register (``s3_miss``).

A table write needs a miss or retry lookup, issued in the cycle before, or a run.
A store read needs a walk start, one cycle after its fill lookup, or ``row_ready``, which a start sets and a walk keeps.
A store write is registered from a miss lookup, so ``store_write_open`` equals ``sub_write`` in every cycle.

The unit bench of the gates (``make b0-gate-bench``, described in Unit benches of the units around the banks, Macro clock gates) checks every one of these against the port's own enable in every cycle, together with the gates themselves, scan and the idle miss unit, and each gate register against its rule in the table above.

Behaviour
~~~~~~~~~

A gated port sees no edge in a cycle in which its gate is closed, and the macro models do nothing at an edge at which their own enable is low.
In the SRAM models both actions need the enable:

.. code-block:: verilog

   if (ce_in && we_in)
     mem[addr_in] <= wd_in;
   else if (ce_in)
     rd_out <= mem[addr_in];

In the register file models the write needs ``wen_in`` at ``wclk`` and the read needs ``ren_in`` at ``rclk`` (``if (ren_in) rdata_out <= mem[raddr_in];``), and the read data holds otherwise.
An edge through an open gate with the enable low therefore changes nothing, and a gated macro behaves exactly as the ungated one in every cycle.
The gate latches its enable while the clock is low, so an open gate passes the edge in the same time step as the ungated clock in simulation.

The two clocks of a register file come from two gates, so a read and a write of one slot at one edge can reach the macro apart, and its read data is then undefined.
The miss unit never uses it.
At such an edge the bypass flag is set, and the last-write register replaces the whole entry of that table (``entry0 = bypass0 ? last_data : rdata0``), while the key compare takes the match registered a cycle early (``last_key_match``).
The walker reads a chain two edges after its last write at the earliest.

Scan shift and reset
~~~~~~~~~~~~~~~~~~~~

- In scan shift ``scan_en`` holds all 32 gates open, so every macro is clocked at each shift edge as in B0 and acts on its enable pins, which are driven from registers on the chains. The macros are not on the chains.
- While a core reset is held, every gate is closed from the first edge at which the bank takes its reset. The four gate registers are reset flip-flops, and the data halves' enables come from ``s2_request`` and ``s2_write``, which the reset clears.
- The ports' own enables are low from that edge too. ``take`` is gated by the bank's reset, and the other terms come from registers that the reset clears: the fill slots, ``s2_request``, ``s2_write``, the lookup stage, ``run``, the valid and issued bits, the held entry, ``fill_hash_valid``, the fill result, the miss queue count, the walk state and the subentry write registers. The issue decision's fill-waiting term (``fill_valid``) is cleared by the crossing's core end from the cycle after it enters reset, and a fill is not issued before then because ``fill_hash_valid`` is already low.
- The tag valid bits (``valid_way0``, ``valid_way1``) are reset flip-flops. A fill writes its tag word in slot 2 and its data and valid bit a cycle later, so a reset between the two leaves a new tag over old data, and the cleared valid bit keeps that line from hitting.
- The four-state reset check passes on the power build's RTL and synthesized netlist (7 control outputs known in 763 samples, at 2017e8b).

Timing
~~~~~~

Synthesis maps each gate to an ``ICGx1``, which would clock its macro about 180 ps late at SS (77 ps at FF) driving a 25 fF pin alone, more than any path from a miss table's read data can spare.
The layout therefore makes each gate an ``ICGx5``, places it at its macro's clock pin and joins it to the core tree in the macro's place (Layout of scb_slice, Clock trees).
An ``ICGx5`` into one macro pin takes about as long as the buffer that drives an ungated macro pin (53 against 54 ps at SS), behind a ``BUFx4f`` of its own that drives 2 fF.
A gated register file is then clocked about 8 ps earlier than in release 1.0, because one buffer no longer drives both of its pins, and a gated data SRAM about 24 ps later.
Macro clock pins count as sinks of the core tree in its skew limit of 60 ps, like register clock pins.
The data SRAMs' inputs, which need 50 ps of hold at FF, take more hold buffers for the later clock (Open points).

The gate is clocked about its own delay, 53 ps at SS, before the edge at its macro pin, and its latch closes then.
A gate enable must therefore settle its setup that much ahead of the edge at the macro pin, where the pin's own enable needs 55 ps.
The register-driven enables arrive about 80 ps after the edge and have about 670 ps to spare against an ideal gate clock, so over 600 ps with the gate 53 ps early.
The data halves' enables arrive at about 365 ps, which leaves about 310 ps.
These arrivals are from the synthesized netlist timed again as it stands, with ideal clocks and fan-out wires (2017e8b); the layout's and sign-off's timers check each gate's enable as a clock-gating check at both corners.
The early clock helps the gate's hold, since a new enable leaves its register after the gate has closed.

Synthesis of the power build (``make b0-synth B0_POWER=1`` at 2017e8b) gives 109,539 cells against 109,910 for release 1.0 of B0.
The gates and the 16 gate registers add about 60 cells to B0's logic, and the rest of the difference is the spread of synthesizing the flat netlist anew.
Synthesis times with ideal clocks, so its estimate scores each gate enable against the gate's own setup at an ideal gate clock, and it cannot show the enables' budget above.
It counts instead a deeper tree behind every clock gate, which the early tap takes away.
Its estimate misses the core clock by 44 ps, on a path from bank 1's table 0 read data to the last-write register, whose launch passes the table's read gate.
The power build at d15521f, with the gates on the port enables, met it by 1 ps on a path from the step index register, which passes no gate.
Ten codings of the same enable terms in scratch copies of the patch, the patch's own among them, differing in the order of the terms and in one spelled out, gave from 60 ps late to 2 ps early, with 109,539 to 110,042 cells. A copy with the register files' clocks taken off their gates met it by 1 ps.
The miss therefore lies in the estimate's gate latency and its spread, and the layout's timing has to settle it.

The equivalence check of the power build's synthesized netlist against its RTL passes (``make b0-equivalence B0_POWER=1`` at 2017e8b), with ``scan_en`` held at 0 and the 24 macros compared at their pins.

Saving
~~~~~~

The saving rests on the placeholder views' clock-pin energy.
Each macro clock pin draws 1.345 pJ at every rising and every falling edge, accessed or not, which is 2.69 pJ a cycle and 3.23 mW at 1.2 GHz, or 116.2 mW for the 36 pins.
A gate's own clock energy is about 1.5 fJ a cycle in the TT view, and the 32 gates with their 16 registers take about 0.1 mW, which is left out below.

In the workload's steady hit stream every bank takes one request a cycle (``FIGURE accepts_per_cycle`` 4.000 in the ``workload`` run of ``make b0-bench B0_POWER=1`` at 2017e8b).
A hit clocks the tag SRAM and one data half, and the miss unit is idle.
The duties below are the shares of the whole ``workload`` run (3,078 cycles, its warming misses included) in which each gate was open, from a probe of the gate enables in a scratch copy of the bench at 2017e8b.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pins
     - Gate open
     - Port enabled
     - Ungated (mW)
     - Saved (mW)
   * - Tag SRAM
     - 4
     - not gated
     - 90.4%
     - 12.9
     - 0
   * - Data SRAMs
     - 8
     - 45.2%
     - 45.2%
     - 25.8
     - 14.2
   * - Miss tables, ``rclk``
     - 8
     - 5.1%
     - 1.6%
     - 25.8
     - 24.5
   * - Miss tables, ``wclk``
     - 8
     - 0.5%
     - 0.3%
     - 25.8
     - 25.7
   * - Subentry stores, ``rclk``
     - 4
     - 1.6%
     - 1.0%
     - 12.9
     - 12.7
   * - Subentry stores, ``wclk``
     - 4
     - 0.5%
     - 0.5%
     - 12.9
     - 12.8
   * - All
     - 36
     -
     -
     - 116.2
     - 89.9

Gates on the ports' own enables, with the tag gated too, would save 92.2 mW in the same run.
The registers give up 0.9 mW on the miss tables' read clocks, whose gate opens while a fill waits or a miss is queued, and the ungated tags 1.3 mW.
Sign-off's power check on the layout of release 1.1 adds the clock tree and the gates themselves: 171.0 mW against 262.2 mW for release 1.0, of which the macros' clock pins draw 26.3 mW against 116.2 mW (runs/b0-signoff-2.rst, Before and after).
The layout of run b0-power-1 was made from the first form of the patch, whose gates took the ports' own enables and gated the tag as well. Sign-off's power check gives it 169.3 mW against 262.2 mW for B0, and the macros draw 107.6 mW of it against 199.7 mW.

Open points
~~~~~~~~~~~

- Each gate takes its macro's place in the tree, so the data SRAMs are clocked about 24 ps later than in release 1.0 and their inputs take more hold buffers (1,190 against 837 in run b0-power-1). Hanging their gates one level higher cut that to 485 to 547 in trials that broke the core skew limit or missed setup in the layout gate by up to 1.2 ps (Layout of scb_slice, Clock trees).
- A gate register that opens more often than its rule, in cycles in which the miss unit is busy, changes only power. The unit bench checks each of the four gate registers against its rule above in every cycle, and holds an entry with no retry pending in the bank with random inputs, which catches sign-off's mutant 94 of B0. It sees only the cases that its banks reach.
- The replay term of the miss tables' read gate is the only term in a cycle in few cases of random traffic. The held entry tests of the unit bench therefore make the replay, the retry and the run each the only term in some cycle, and the removal of any of them fails the bench.
