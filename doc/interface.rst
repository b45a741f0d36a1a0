Interface of the slice
======================

``scb_slice`` is a shared, read-only, non-blocking cache between sixteen engines and the fabric router.
Sixteen request ports on the north edge take 40-bit byte addresses and return the 64-bit word that holds the byte, out of order and tagged with the request's ID.
Misses are fetched over an AXI4 read channel on the south edge.
This note gives everything that can be seen at the ports, fully enough to verify from.
All times are in cycles of ``core_clk`` unless the text names ``fabric_clk``.

Ports
-----

All signals are active high unless their name ends in ``_n``.
Request port ``p`` (0 to 15) uses bits ``[40p+39:40p]`` of ``req_addr``, ``[8p+7:8p]`` of ``req_id`` and ``resp_id``, and ``[64p+63:64p]`` of ``resp_data``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.2 GHz
   * - ``fabric_clk``
     - in
     - 1
     - 
     - AXI4 clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Core reset, synchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - Fabric reset, synchronous to ``fabric_clk``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - 
     - Scan chain inputs. Chains 0 to 31 are clocked by ``core_clk``, 32 to 35 by ``fabric_clk``
   * - ``scan_out``
     - out
     - 36
     - 
     - Scan chain outputs
   * - ``req_valid``
     - in
     - 16
     - core
     - Request valid, one bit a port
   * - ``req_ready``
     - out
     - 16
     - core
     - Request ready
   * - ``req_addr``
     - in
     - 640
     - core
     - Byte address, 40 bits a port
   * - ``req_id``
     - in
     - 128
     - core
     - Request ID, 8 bits a port
   * - ``resp_valid``
     - out
     - 16
     - core
     - Response valid, one cycle a response, no ready
   * - ``resp_id``
     - out
     - 128
     - core
     - ID of the request answered
   * - ``resp_data``
     - out
     - 1024
     - core
     - The 64-bit word that holds the requested byte
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - fabric
     - AR handshake
   * - ``axi_araddr``
     - out
     - 40
     - fabric
     - Line address, bits 5 to 0 zero
   * - ``axi_arid``
     - out
     - 34
     - fabric
     - Equal to ``axi_araddr[39:6]``
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - fabric
     - Constant 1, 5 and 1 (two beats of 32 bytes, INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - fabric
     - R handshake
   * - ``axi_rdata``
     - in
     - 256
     - fabric
     - Beat data. The first beat holds bytes 0 to 31 of the line
   * - ``axi_rid``
     - in
     - 34
     - fabric
     - Line address of the beat
   * - ``axi_rresp``
     - in
     - 2
     - fabric
     - 0 or 1 is a good beat, 2 or 3 an error
   * - ``axi_rlast``
     - in
     - 1
     - fabric
     - Last beat of a line

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``[2:0]``
     - Byte in the word, ignored
   * - ``[5:3]``
     - Word in the 64-byte line
   * - ``[7:6]``
     - Bank
   * - ``[14:8]``
     - Set, 128 sets of two ways in each bank
   * - ``[39:15]``
     - Tag

On port 0, an address with ``addr[39:36] = 4'hF`` is a configuration access.
On ports 1 to 15 the same addresses are ordinary memory.

Requests and responses
----------------------

A request is accepted at a rising edge of ``core_clk`` at which ``req_valid`` and ``req_ready`` are both 1.
``req_ready`` does not depend on ``req_valid``.
The engine may change or drop ``req_valid`` at any time, and the slice takes nothing from a port whose ready is 0.

Each accepted request gets exactly one response on its own port, unless a core reset intervenes (see below).
A response is one cycle of ``resp_valid`` with ``resp_id`` equal to the request's ID and ``resp_data`` equal to memory's 64-bit word at ``{addr[39:3], 3'b000}``.
Responses on one port can come in any order, also for requests to the same line.
Engines give outstanding requests on one port distinct IDs, because the ID is the only tag.
A port never presents more than one response in a cycle, and responses have no ready, so an engine issues a request only when it can take its response.

Memory is taken to be read-only while the slice is out of reset.
The slice never writes to memory.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A hit that meets no contention is answered with ``resp_valid`` high at the seventh rising edge after the edge at which it was accepted (hit latency 7).
Contention is another request or fill word that waits ahead of the hit, or that wins over it at the port buffer, the bank grant, the quadrant lane or the port output in a cycle.
Requests and fill words ahead of the hit in the pipeline do not contend with it.

Each bank grants one request a cycle.
Ports ``4q`` to ``4q+3`` form quadrant ``q``.
With hits only, the slice accepts four requests a cycle in steady state when every bank has a request waiting every cycle, whatever the mix of quadrants that send them, including the case in which each quadrant requests a single bank.

A miss is answered after its line has been read over AXI4.
Misses to the same line merge, and one AXI4 read answers all of them.
Each bank has 64 miss entries in two hashed tables of 32, and 192 waiting requests in its subentry store.
In revision B0 each bank also has a stash of four miss entries (see Stash).
A bank holds at most 64 pending lines in either revision, because every pending line takes at least one of its 64 subentry rows.
A bank stops granting requests while its miss resources are full, and resumes as fills free them.

Requests that can meet
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line, on one port or two
     - Each gets its word. Order of the responses is free
   * - A miss to a line whose read is outstanding
     - Merges. No second AXI4 read is issued, and the fill answers both
   * - A miss to a line whose fill is being installed in the same cycles
     - Either merges into that fill or allocates a new entry and issues a second read. In both cases it gets exactly one response with the line's word, and the line is held in one way only
   * - Two banks answer one port in the same cycle
     - Both responses are delivered, one a cycle. Order is free
   * - A fill word and a hit for the same quadrant lane
     - Both are delivered. A fill word is never starved by hits (see Bank stalls)
   * - A configuration access on port 0 while other ports carry traffic
     - Other ports are not disturbed, except by the enable bit
   * - Requests accepted on port 0 before a configuration access
     - Are answered normally. Port 0 accepts nothing more until the configuration response has been issued, and can accept again at the edge at which the engine samples that response
   * - Fills for different lines
     - Are installed in the order their last beats arrive, and may answer in any order

Bank stalls
~~~~~~~~~~~

A bank delays a request that it would otherwise grant, with no loss, when

- it holds no response credit for the request's quadrant (six credits a quadrant, one for each request on its way to that quadrant);
- its miss queue (four entries) could overflow;
- an insertion has left an entry that found no place (a held entry) and, in B0, the stash is full or disabled, until that entry is placed;
- its chain walker has waited eight cycles to send a fill word, until that word has been sent.

Every fill that frees a table slot while an entry is held retries the held entry.
The entry takes one of its own two slots if either is free, and otherwise, with ``LIMIT`` above 0, it starts a new insertion run.
The held entry does not stall the bank during that run, so the bank may grant in the cycles of the run that the freeing fill's two pipeline slots leave free, which at ``LIMIT`` 1 may be none.
An entry that the run leaves over, which may be another line, is held again.
With ``LIMIT`` at 0 the entry stays held until a later retry finds one of its slots free.
The fill of the held line itself also ends the stall.

Stash
~~~~~

In revision B0 an entry that an insertion cannot place goes to a free entry of the bank's stash instead of stalling the bank.
A stash entry stays until its line's fill returns.
A miss to a stashed line merges into it, and the fill answers every request waiting on it, exactly as for an entry in a table.

- With ``CTRL.stash_enable`` at 1 and a free stash entry, such an insertion stalls no grant. The miss unit takes one cycle more before its next lookup.
- With the stash full or ``CTRL.stash_enable`` at 0, the held entry stalls the bank and is retried as in A0 (see Bank stalls). With the stash enabled, a fill that frees a stash entry lets the held entry move into it.
- Entries in the stash are answered normally whatever the value of ``CTRL.stash_enable``.
- With ``CTRL.stash_enable`` written to 0 before the first miss, B0 behaves at every port exactly as A0 does, cycle for cycle, except in ``CTRL[1]`` and ``INFO``, and after a second reset of one domain that starts while the crossing still acknowledges the first (see Crossing reset).

The stash has no counter of its own. ``MISSES`` counts misses that merge into a stash entry, and ``FILL_UNMATCHED`` counts fills that match no entry in the tables or the stash.

Configuration space
-------------------

A configuration access is a request on port 0 with ``addr[39:36] = 4'hF``.
Its fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[35]``
     - 1 for a write, 0 for a read
   * - ``[34:32]``
     - Must be 0. Otherwise the access is refused
   * - ``[31:16]``
     - Write data
   * - ``[15:10]``
     - Must be 0. Otherwise the access is refused
   * - ``[9:3]``
     - Register number
   * - ``[2:0]``
     - Ignored

Every configuration access gets exactly one response on port 0 with the request's ID.
``resp_data[31:0]`` is the register's value after the access.
``resp_data[32]`` is 1 when the access was done (a read of an existing register, or a write that was applied), and 0 when it was refused.
``resp_data[63:33]`` is 0.
A refused write changes nothing.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - ``CTRL``
     - ``[0]`` enable, ``[1]`` stash enable
     - 1, see text
     - read, write
     - Enable. The stash enable exists in revision B0 only, where it resets to 1 (see Stash). In A0 it reads 0 and a write of it is ignored
   * - 0x01
     - ``SEED0``
     - ``[15:0]``
     - 0x9E37
     - read, guarded write
     - Seed of the hash of table 0
   * - 0x02
     - ``SEED1``
     - ``[15:0]``
     - 0x79B9
     - read, guarded write
     - Seed of the hash of table 1
   * - 0x03
     - ``LIMIT``
     - ``[2:0]``
     - 4
     - read, guarded write
     - Displacement limit, 0 to 4. A write of 5 to 7 is refused
   * - 0x04
     - ``INFO``
     - ``[3:0]`` banks, ``[7:4]`` revision
     - 4, 0 (A0) or 1 (B0)
     - read
     - Build information
   * - 0x08 + b
     - ``HITS[b]``
     - ``[31:0]``
     - 0
     - read
     - Requests of bank ``b`` that hit, wrapping
   * - 0x0C + b
     - ``MISSES[b]``
     - ``[31:0]``
     - 0
     - read
     - Requests of bank ``b`` that missed, merged ones included, wrapping
   * - 0x10
     - ``FILL_UNMATCHED``
     - ``[15:0]``
     - 0
     - read
     - Complete fills that matched no miss entry, dropped, all banks. Such a fill is counted here alone, whatever its response
   * - 0x11
     - ``BEAT_DROPPED``
     - ``[15:0]``
     - 0
     - read
     - Last beats whose ID differed from the held first beat, dropped
   * - 0x12
     - ``FILL_ERROR``
     - ``[15:0]``
     - 0
     - read
     - Fills with an error response, answered but not installed. A fill is counted at its lookup when it matches an entry, and a line that a reset drops before its lookup is not counted

Any other register number, a write to a read-only register and a nonzero reserved field are refused at once.
A refused access returns the register's current value in ``resp_data[31:0]``, or 0 for a register that does not exist.
Write data bits above a register's width are ignored, except that a ``LIMIT`` write of any value above 4 is refused at once, whatever the enable.
All counters wrap.
Configuration accesses are not counted in ``HITS`` or ``MISSES``.

Writes
~~~~~~

A write to ``CTRL`` with its reserved fields 0 is always applied.
Its response is issued only when the new value is in force at every port and bank.
A write of ``CTRL.stash_enable`` leaves the entries already in the stash in place, and they are answered by their fills. The bit decides only where the next entry that finds no place goes.
While enable is 0, ports 1 to 15 hold ``req_ready`` at 0.
Requests that they had accepted before are answered normally, and misses in flight complete.
Port 0 keeps accepting.

A write to ``SEED0``, ``SEED1`` or ``LIMIT`` (a guarded write) is refused at once while enable is 1.
Otherwise it waits until every request already accepted by the slice has left the ports, the request crossbar, the bank pipelines and the miss queues, and this state has lasted eight consecutive cycles.
It is then applied only if every miss table, held entry, stash and fill queue is empty.
Otherwise it is refused.
Its response is issued when the new value is in force in every bank.
A guarded write never changes the hash of an entry that is in a table, or of a request whose hash indices have been computed.

Counters
~~~~~~~~

A request is counted once, in the bank of its address, when its tag lookup is done.
A counter read returns a value that includes every request whose response was issued before the read was accepted.
Requests still in flight may or may not be included.

Resets
------

Both resets are synchronous to their own clocks.
In operation either may be asserted for as little as one cycle of its clock, at any phase of the other clock.
At power-up and after scan shift both must be asserted together for the time that the integration notes give (Integration notes, Clocks and resets).

Core reset alone
~~~~~~~~~~~~~~~~

Let ``core_rst_n`` be low in the cycle that ends at edge ``a`` (the first edge at which it is sampled low) and first sampled high at edge ``r``.

- ``req_ready`` is 0 from the moment ``core_rst_n`` falls, so no request is accepted at edge ``a`` or after it until the reset has ended.
- ``req_ready`` rises on every port after edge ``r+3`` (the first accepting edge is ``r+4``), for ports 1 to 15 because enable resets to 1.
- ``resp_valid`` is 0 from the moment ``core_rst_n`` falls until a new request is answered. A request accepted before edge ``a`` gets either its response before edge ``a`` or none at all.
- All core state is cleared: tags, miss entries (the stash included), counters and configuration registers take their reset values.
- ``axi_arvalid`` stays high for an AR that was already presented, until ``axi_arready``. An AR that was inside the crossing may still be presented within 8 cycles of ``fabric_clk`` after edge ``a``, and counts as issued before the reset. No other AR is presented until every read that was issued before the reset has returned its last beat.
- ``axi_rready`` falls within 3 cycles of ``fabric_clk`` after edge ``a`` and stays 0 while the core side of the crossing is in reset. Afterwards, beats of reads issued before the reset are taken and dropped, and are not counted.
- Reads issued after the reset are answered only by their own beats, even when memory has changed across the reset.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- ``axi_arvalid`` and ``axi_rready`` are 0 from the moment ``fabric_rst_n`` falls until the reset has ended and the crossing has left reset.
- The router is taken to forget every read that it had accepted. A beat that arrives after the reset belongs to a read issued after it.
- Hits are served throughout, and requests keep being accepted while miss resources last.
- Every pending miss keeps its waiting requests. Once both sides of the crossing are out of reset, every pending entry's read is issued again, once, for entries in the stash as for those in the tables. A line whose first beat had arrived before the reset is read again in full.
- A line that had completed its two beats but had not yet been handed to its bank is dropped and read again with the other pending entries.
- Every accepted request still gets exactly one correct response.
- Configuration registers and counters keep their values.

With a router that keeps read interleaving depth 1, ``BEAT_DROPPED`` and ``FILL_UNMATCHED`` stay 0 through any sequence of resets.

Crossing reset
~~~~~~~~~~~~~~

The AR and R FIFOs between the clock domains each have a core end and a fabric end.
Either reset puts both ends of the crossing in reset.
Each end clears its pointers while it sees the other end in reset, and each end leaves reset on its own.
The R FIFO is read at its core end, so its read side follows the core end's reset:

- The core end enters reset at edge ``a`` of a core reset, and at the third ``core_clk`` edge after the ``fabric_clk`` edge at which ``fabric_rst_n`` is first sampled low.
- No beat leaves the R FIFO at any ``core_clk`` edge after the one at which the core end enters reset, up to and including the edge at which it leaves.
  The read pointer holds, so beats that were waiting at the entry stay in the FIFO until the core end clears its pointers, and are never delivered.
- The core end leaves reset at the first ``core_clk`` edge at which, in the cycle before, neither ``core_rst_n`` nor the internal core reset (the pin two edges later) was low, its own request (if any) had been acknowledged and the acknowledge was seen low again, no request from the fabric side was seen, and every pointer of both FIFOs was seen at zero from the core end.
- The R FIFO's read side is released at that edge, and the first beat can leave the FIFO at the next ``core_clk`` edge.

The fabric end leaves reset by the same rule in its own domain.
Because the core end's pointers stand still while it is in reset, the fabric end sees them at zero either from its entry, when they stood at zero already, or from the second ``fabric_clk`` edge after the core end clears them.
The end of the crossing reset, and with it the replay of pending reads after a fabric reset, therefore depends on these pointers, which the ports do not show.

A second reset of the same domain that starts while the crossing is still acknowledging the first one breaks this rule in A0.
Its request rises while the other end's acknowledge of the first request is still high, and that stale acknowledge ends it after one cycle.
The two ends' stays in reset then no longer overlap, an end clears its pointers while the other end is out of reset, and a second replay follows the first.
The unit bench's ``reset_pairs`` case shows this at 88 of its 633 points, all with the second reset starting 0 to 2 cycles after the first request falls, and no port or pointer check failed in any of them.
It is an open fault of A0, and the integration notes give the rule that keeps a system clear of it.

B0 mends it and keeps the entry and leaving rules above.
A reset first sets a wanted bit on its own side, which holds that side's end in reset and reaches the other side through a synchronizer of its own, so both ends enter reset at the same edges as in A0.
The request itself rises only when the acknowledge of the previous request is low, and the wanted bit falls when the new request is acknowledged.
An end therefore stays in reset until its own new request has been acknowledged and the acknowledge has been seen low again, and a stale acknowledge can no longer end a request of a reset that the other side does not share.
While the other side's wanted bit is seen high, its end enters reset anyway, and the request follows the wanted bit whatever the acknowledge, as in A0.
That rule also gives the handshake known values after a power-up reset of both sides that lasts as long as the integration notes require (Integration notes, Clocks and resets).
The synchronizers have no reset, so in a four-state simulation the acknowledges are unknown until the requests, which follow the wanted bits known from the first edges of the reset, have passed through them.
In the leaving rule the other side's wanted bit counts as its request.
``reset_pairs`` passes on B0 at all of its points.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - ``core_clk`` 1.2 GHz, ``fabric_clk`` 1.0 GHz
     - Used as above
   * - ``shift``
     - 1
     - Both at 10 ns
     - Held inactive (high)

In ``shift`` mode every flip-flop of a domain is on one of that domain's chains, and ``scan_out`` shows the bit shifted in at ``scan_in`` after as many cycles as the chain is long.
Chains are stitched in layout, so ``scan_out`` is 0 in the RTL.

AXI4 read channel
-----------------

Every read is one line: ``axi_araddr`` is the line address, ``axi_arid`` its bits 39 to 6, ``axi_arlen`` 1, ``axi_arsize`` 5 and ``axi_arburst`` INCR.
At most one read of a line is outstanding, except after a fabric reset, when a read issued before the reset may still be in the router.
``axi_arvalid`` never falls without a handshake except under ``fabric_rst_n``.
While ``axi_arvalid`` is low, ``axi_araddr`` and ``axi_arid`` follow the head of the AR FIFO, which the core domain writes, so in the fabric cycles before a read that entered an empty FIFO is presented they can be unsettled. The router must use them only with ``axi_arvalid``.
Reads may be answered in any order, but the two beats of one line must come back to back (read interleaving depth 1).
A first beat opens a line and drops any partial one.
A last beat whose ``axi_rid`` differs from the open first beat, or that arrives with no line open, is dropped and counted in ``BEAT_DROPPED``, and the read it belonged to is not answered, so the fabric must keep to depth 1.
The open line stays open after such a beat.
A line with an error on either beat is returned to its waiting requests with the data received, is not installed, and is counted in ``FILL_ERROR``.
A complete line that matches no pending miss is dropped and counted in ``FILL_UNMATCHED``.
