Protocol models
===============

We check two Murphi models before the bank RTL is trusted.
The message model follows requests, reads, beats and fills between the engines, one bank and the router, through both resets.
The pipeline model follows one bank's miss unit cycle by cycle, with both cuckoo tables, the displacement step register, the held entry, the miss queue, the subentry rows and the fill acting on the table ports.
A B0 variant of the pipeline model, the stash model, adds the stash and its enable.
All three are explored completely by rumur at the sizes below.

Running the models
------------------

``make -C model`` (``make model`` at the top) checks the three models and then each rule switch.
It fails on any error, on a ``cover`` that is never reached, on a verifier that runs longer than five minutes, and on a switch whose removal the checker does not catch.
Verifiers are generated with ``rumur --threads 4`` and compiled with ``cc -O2 -mcx16``. ``MODEL_THREADS`` sets another thread count for the passing runs.
rumur comes from Debian's ``rumur`` package.
The switch runs use one thread, so that each counterexample is the shortest one and does not change between runs.
Generated C, verifiers and logs go to build/model/, and each log holds the full trace of its counterexample.
The run is not part of CI.

Message model
-------------

model/messages.m holds two requests in flight over two lines of one bank, with two miss entries.
That is the smallest size at which requests merge and two lines compete for the entries.
Each step of the model is one event of one agent, and steps interleave freely, which covers any ratio of the two clocks.

- An engine issues a request for either line whenever its request is answered and the core is out of reset.
- The bank looks up its tags and, on a miss, passes the request to the miss unit in a later step, so a fill can be installed in between. A line can be evicted at any step.
- The miss unit merges into the entry of the same line or inserts a new entry. An insertion may also move one pending entry into another free slot and take its place, which stands for a displacement run.
- A pending entry sends its read into a two-entry AR FIFO. The fabric side moves it to the AR output register, and the router takes it.
- The router answers accepted reads in any order, as two beats back to back. It forgets all its reads at a fabric reset.
- Beats cross in a two-beat R FIFO. The open line takes a first beat, a matching last beat completes the line into the one-line fill queue, and the fill looks up its entry, answers the waiters and installs the line unless it is already present.
- The fabric side counts reads from the AR handshake to the last-beat handshake. After a core reset it drains, taking and dropping all beats and sending no AR until the count is zero and the AR output register is empty.
- Each reset is asserted and released in separate steps, so it can last one cycle or many and can fall anywhere, also between the two beats of a line. Each end of a crossing FIFO enters reset on its own, the far end one step later, and an end leaves only when both resets are released. The replay scan starts when the core end leaves, and visits the slots in order.
- Memory holds one bit per line, which can change any number of times while the core reset is asserted.

Each run allows two core resets and two fabric resets.
The budget keeps the liveness check honest, because a core reset that is still available could always end all requests at once.
A hang that needs fewer resets is still found, with the rest spent early on an idle slice.

The model leaves out latency, the other banks and the AR arbiter, words within a line, error responses, configuration and the enable bit, lanes and credits, and the real table geometry (the pipeline model has it).
The router keeps depth 1 and never returns a read that it was not given.

Pipeline model
--------------

model/miss_unit.m holds three lines, five requests in flight, two tables of two slots, a two-entry miss queue and three subentry rows of two subentries.
Three lines are the fewest at which one line shares a slot with another line in each table, and five requests the fewest at which a merge finds no free row.
One Murphi rule is one clock edge of the bank, and a request or a fill is presented before the edge that takes it.

.. list-table::
   :header-rows: 1

   * - Line
     - Table 0 slot
     - Table 1 slot
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 2
     - 1
     - 0

Line 0 collides with line 1 in table 0 and with line 2 in table 1.
The displacement limit is chosen at the start, 0 or 1.
With these hashes only line 0 can find both of its slots full, so a run has at most one displacement, and a held entry needs limit 0.

- A lookup compares the registered read data and valid bits of its cycle, the table write performed in that cycle, the step register and the held entry. A write is decided in the compare cycle and performed in the next one.
- Each cycle the table ports serve one of these, in this order: the next step of an insertion run, a fill lookup, placing the held entry, a miss lookup. A fill lookup also waits for the walker, which owns the one line buffer.
- An insertion takes a free slot of either table (either one when both are free), otherwise writes table 0 and moves the displaced entry to the step register, one table per cycle up to the limit. An entry that finds no place becomes the held entry. While it exists, no request is accepted, a miss that would insert waits at the head of the queue, and merges go on. The held entry goes only into one of its own slots, when a fill frees it. The RTL retries the held entry after a fill frees any table slot and, with a limit above 0, starts a new insertion run when both of its slots are full. The model holds an entry only at limit 0, so those retry runs are outside it.
- A merge appends its subentry to the tail row or links a new row from the free list, and a miss waits while no row is free.
- A fill lookup frees the entry and hands its chain to the walker, which answers one subentry a cycle unless its lane is busy, and frees each row after its last subentry. The tag write follows one cycle after the lookup into one of two ways, and is skipped if the line is present.
- A request for a line in the tags is a hit and leaves the model. A miss enters the queue in the cycle of its tag check, so it can see the tag before a fill's write and reach the miss unit after the entry is freed.

The model leaves out resets, data values, the B0 stash (the stash model has it), the fixed latency from the tag stage to the miss queue, and configuration writes.
At this size no miss ever waits behind the held entry for an insertion (the held entry's only blockers sit in its own slots), so the testbench must cover that wait with more lines.

Stash model
-----------

model/miss_unit_stash.m is the pipeline model with the B0 stash, in a file of its own so that the A0 model and its results stay as they are.
It holds four lines, four requests in flight, one slot in each table, one stash entry, a two-entry miss queue and four subentry rows of two subentries.
With one slot a table every line shares both slots with every other line, so the lines are a scalarset and symmetric.
Four lines are the fewest that fill both slots and the stash and leave one more entry held, and each pending line needs a row of its own.
The limit is chosen at the start, 0 or 1, and every run ends with an entry left over.

The stash model adds these rules to the pipeline model.

- Every leftover goes to the held entry as in A0. It moves into the free stash entry while the enable is set, in a cycle in which the lookup stage holds no lookup.
- The model has an issue stage in the one respect that matters here. A lookup needs an issue in the cycle before, and nothing is issued during a run, after a lookup that found both slots of its line full (A0's cancelled issue), or in a cycle that starts with a held entry that can move.
- A lookup compares the stash as it stood in the cycle before (the issue cycle) and masks that hit with the stash's valid bits of its own cycle. The stash fields it merges into are those of its own cycle.
- Where a lookup could take a cycle in which the held entry can move, both orders are explored.
- No miss lookup issues while an entry is held, as in the RTL, so a miss never merges into the held entry. The pipeline model lets merges go on there. A first version of the stash model did too, and its counterexamples for the two move rules needed such a merge, which the RTL cannot make.
- The bank takes requests while the held entry can move, and stops while it cannot.
- The enable is written at any edge, with entries in the stash or not.

Places, chains and waiting requests are counted with the stash entry among them, and the pipeline model's checks hold unchanged.

The stash model leaves out resets and the replay, the issued bits and read issue (a read is taken to leave at insertion, as in the pipeline model), a second stash entry, displacement runs that end in a free slot, subentry rows running out, and the latency of the enable's registered path.
The replay of stash entries and the choice among several free entries are left to the bench (``fabric_reset``, ``stash``), and row exhaustion and runs that place their entry are covered by the pipeline model.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Message model
     - Pipeline model
   * - Every response goes to a waiting request, with its own line's data
     - Data equal to memory in the current epoch
     - From its own line's fill
   * - Every request is answered, unless a core reset drops it (liveness)
     - yes
     - yes
   * - No two reads of one line outstanding
     - At the router, which forgets at a fabric reset
     - At insertion
   * - A line is never built from stale or mismatched beats
     - At line assembly and at the fill
     - no beats
   * - A message that its receiver does not expect stops the check
     - Last beat without its first beat, fill without an entry
     - Fill without an entry
   * - A line has one entry, or one place (a slot, the step register or the held entry)
     - yes
     - yes
   * - A waiting request is in one entry or subentry only
     - yes
     - yes
   * - A row is free or in one chain only
     - no rows
     - yes
   * - Every pending entry has its read on the way
     - yes
     - yes
   * - A line is in one tag way
     - one way per line
     - yes

Deadlock detection is rumur's default, and each ``cover`` must be reached.
In the stash model a write of the enable is always possible, so a hang shows as a failed liveness check rather than a deadlock.
The covers include a core reset between the two beats of a read, a fabric reset with a first beat held, a crossing reset with a line in the fill queue, the replay scan over a pending entry, a fill looked up in the cycle after a merge into its entry (R3), a fill for the line in the step register that waits for the run (R4), a fill of the held entry, a merge into the held entry, and a second fill that finds its line present.
The stash model adds covers for a leftover moving into the stash, a held entry moving into a stash entry that a fill freed in the cycle before, a merge into a stash entry with the stash enabled and disabled, a fill of a stash entry with two waiters, while the stash is disabled and while an entry is held, an entry held with the stash full and with it disabled, a held entry placed in a table while the stash is full, a fill of a held entry that waits to move, a miss whose stash entry the fill of the cycle before freed, and a request taken while an entry waits to move.

Results
-------

Numbers from ``make -C model`` with ``MODEL_THREADS=2``, on a machine that other jobs shared.

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Wall time, 2 threads
     - Wall time, 4 threads
   * - messages
     - 126 bits
     - 253,957
     - 1,162,024
     - 7 s
     - 6 s
   * - miss_unit
     - 195 bits
     - 635,871
     - 2,439,585
     - 110 s
     - 78 s
   * - miss_unit_stash
     - 238 bits
     - 433,110
     - 1,960,714
     - 73 s
     - not run

All three pass with all rules in place, and the state counts do not depend on the thread count.
The whole target, with the fifteen switch runs, took 9.9 minutes on two threads, most of it compiling the generated C. With the ten switch runs of A0 it took about 5.5 minutes on four.
The stash model fits well inside the five-minute budget, so it is not cut down further than its sizes above.

Rule switches
-------------

Each rule is a constant at the top of its model.
``make -C model mutants`` turns each one off in a copy under build/model/ and requires the error in the last column.

.. list-table::
   :header-rows: 1

   * - Model
     - Switch turned off
     - Error found
   * - messages
     - ``DRAIN_AFTER_CORE_RESET``
     - last beat without its first beat
   * - messages
     - ``DRAIN_AFTER_CORE_RESET``, ``UNEXPECTED_IS_ERROR``
     - line built from a read issued before the core reset
   * - messages
     - ``NO_INSERT_DURING_REPLAY``
     - every pending miss has a read on the way
   * - messages
     - ``NO_AR_DURING_REPLAY``
     - two reads of one line outstanding
   * - messages
     - ``CLEAR_FILLS_WITH_CROSSING``
     - fill matches no miss entry
   * - messages
     - ``CLEAR_FILLS_WITH_CROSSING``, ``UNEXPECTED_IS_ERROR``
     - two reads of one line outstanding
   * - miss_unit
     - ``MISS_BYPASS``
     - second read of a line outstanding
   * - miss_unit
     - ``FILL_BYPASS``
     - a waiting request is in the queue or in one live subentry
   * - miss_unit
     - ``HELD_COMPARE``
     - fill finds no miss entry
   * - miss_unit
     - ``FILLS_BETWEEN_RUNS``, ``STEP_COMPARE``
     - fill finds no miss entry
   * - miss_unit_stash
     - ``STASH_COMPARE``
     - second read of a line outstanding
   * - miss_unit_stash
     - ``STASH_VALID_AT_COMPARE``
     - a waiting request is in the queue or in one live subentry
   * - miss_unit_stash
     - ``MOVE_IN_EMPTY_CYCLE``
     - a row is free or in exactly one chain
   * - miss_unit_stash
     - ``NO_ISSUE_WHILE_MOVING``
     - fill finds no miss entry
   * - miss_unit_stash
     - ``COMPARE_WHEN_DISABLED``
     - second read of a line outstanding

``UNEXPECTED_IS_ERROR`` is not a rule of the slice.
Turned off, it lets the model drop a lone last beat or an unmatched fill and count it, as the slice does, so that the run shows the harm that follows.

``make -C model overlap`` turns off ``FILLS_BETWEEN_RUNS`` alone and ``STEP_COMPARE`` alone.
Both pass (637,873 and 635,871 states, 74 s and 72 s), so either rule alone prevents R4 in this model.

Findings
--------

- With all rules in place neither model finds an error, a hang or an unreached cover.
- Two rules that the message model needs are not in the specification yet. A complete line or an open line that survives a crossing reset makes the replay issue a read that is already answered, and a later miss of that line then issues a second read with the same ID. An entry that sends its read between the crossing's release and the scan's visit to its slot is read twice.
- The fabric-side drain is needed. Without it a read issued before a core reset returns afterwards and is either dropped as a lone last beat or built into a stale line.
- No insertion during the replay scan (R5) is needed. Without it an entry moves into a slot that the scan has passed and its read is never issued again.
- The write bypass is needed for misses as well as fills. Without it for misses, two misses of one line in successive cycles both insert and read the line twice. Without it for fills, the R3 case follows (a fill one cycle after a merge answers the old count).
- Comparing the held entry is needed, because otherwise the held line's fill finds no entry.
- Either keeping fills out of insertion runs or comparing the step register is enough for R4. Without both, the fill of a line in the step register finds no entry.
- With a router that keeps depth 1, no last beat is ever dropped and no fill is ever unmatched, through any sequence of resets.
- The stash model finds no error, hang or unreached cover with all rules in place, and each of its five rules is needed.
- Without the stash compare, a second miss to a stashed line inserts again and reads the line a second time.
- Without the valid mask at compare, a miss whose lookup issues in the compare cycle of its line's fill merges into the entry that the fill has just freed, and its waiter is never answered.
- A move beside a lookup copies the held entry as it stood at the start of the cycle. With the enable set in the compare cycle of the held line's fill, the stash takes an entry whose rows the walker is already returning.
- A fill issued in the cycle of a move compares the stash before the move and the held entry after it, finds neither, and is dropped with its waiters.
- With the compare stopped while the stash is disabled, a miss to a line that stayed in the stash inserts again and reads it a second time. The enable must therefore decide only where new leftovers go.

Decisions for the specification
-------------------------------

The models assume the following, and the specification must state it.

- When the core end of a crossing enters reset, for either reset, the open line and the fill queues are emptied.
- No read leaves a bank for the AR FIFO while the core end of the crossing is in reset or the replay scan runs. The scan marks each pending entry, including one allocated during the reset, and a marked entry sends one read after the scan.
- The replay scan starts when the core end of the crossing leaves reset, after either reset. After a core reset it finds no entry.
- The fabric side counts reads from the AR handshake to the last-beat handshake, keeps the count through a core reset and clears it at a fabric reset. Draining starts when the fabric end of the crossing enters reset while ``fabric_rst_n`` is high and either the count is nonzero or the AR output register is full. It ends when both are clear. While draining, ``axi_rready`` is high outside reset, all beats are dropped without being counted, and no AR leaves the FIFO.
- In the compare cycle of a lookup, the table read data and valid bits include all writes issued up to the previous cycle, and the bypass compares the one write performed in the compare cycle. If the RTL reads the tables a cycle earlier, the bypass must also cover the write of the cycle before.
- Every cycle the table ports serve, in this order, the next step of an insertion run, a fill lookup, the held entry, then a miss lookup. A fill lookup waits until the walker is idle.
- While a held entry exists, merges (into the held entry too) are served, a miss that would insert waits at the head of the queue, and no request is accepted. The held entry goes into one of its own slots that a fill freed. The RTL's retry runs go beyond this (see Pipeline model).
- A fill's tag write comes one cycle after its lookup, and the check of whether the line is present is made with the write. The next fill lookup comes at least two cycles later, so it sees that write.
- Which table a new entry takes when both of its slots are free is left to the RTL. The model allows either.
- With a depth-1 router, ``BEAT_DROPPED`` and ``FILL_UNMATCHED`` stay 0 through any sequence of resets, and the testbench checks that.

The stash model assumes the following B0 rules, which the specification states in its section Stash (B0).

- Every leftover goes to the held entry first and moves into a free stash entry, while the enable is set, in a cycle whose lookup stage is empty. Nothing is issued while a held entry can move.
- Every lookup compares the stash in its issue cycle and masks the registered hit with the valid bits of its compare cycle. The stash fields are read in the compare cycle.
- The stash is compared whatever the enable, and its entries leave only by their fills.
- No miss lookup issues while an entry is held, as in A0.

Bench cases
-----------

Each counterexample above is a bench case, with all rules in place, in the run named.
The cases of the stash model are listed with the B0 runs (Fairway-SCB slice, section B0 tests).
In each case the testbench also checks that an accepted request gets one response with the word of current memory, that no ``axi_arid`` is presented while a read of that ID is outstanding, and that ``BEAT_DROPPED`` and ``FILL_UNMATCHED`` read 0 at the end.

Core reset between the two beats (``core_reset``)
  1. A miss on line X is issued and the router accepts the read of X.
  2. The router returns the first beat of X and holds the last beat with ``axi_rvalid`` high.
  3. ``core_rst_n`` is low for one cycle, and memory of X changes while it is low.
  4. The router delivers the last beat after the reset, with ``axi_rvalid`` held high across the reset edge.
  5. X is requested again after the first accepting edge.

  The last beat is taken and dropped, no AR for X is presented before it has been taken, and the new request gets the changed word.
  A second variant asserts the reset after the router accepted the read but before either beat, so both beats are dropped.

Miss allocated during a fabric reset (``fabric_reset``)
  1. ``fabric_rst_n`` is held low for several ``fabric_clk`` cycles.
  2. While it is low, a miss on line X allocates an entry.
  3. ``fabric_rst_n`` is released.

  Exactly one read of X is issued after the reset, and it answers the miss.

Complete line in the fill queue at a fabric reset (``fabric_reset``)
  1. A miss on line X is issued in bank b. A chain of eight waiters of another line of bank b, all to one busy port, keeps b's walker busy, so that the complete line X waits in b's fill queue.
  2. ``fabric_rst_n`` is low for one cycle while X waits.
  3. After the reset, two other lines of X's set are read, and X is requested again before the replayed read of X returns.

  One read of X is outstanding at a time, and both requests for X get its word.

Insertion during the replay scan (``fabric_reset``, R5)
  1. Line Y is pending in table 1, in a slot that the scan reaches late, and Y's slot in table 0 is empty. The read of Y is outstanding.
  2. ``fabric_rst_n`` is low for one cycle.
  3. After the scan has passed Y's table 0 slot and before it reaches Y, a miss on line A starts an insertion run that would push Y out of table 1 (A displaces a line Z from table 0 whose table 1 slot holds Y).

  A waits until the scan ends, the read of Y is issued again once, and all waiters of A, Y and Z are answered.

Merge one cycle before the fill lookup (``miss``, R3)
  1. A miss on line L allocates an entry with three waiters, which fills its first row.
  2. A fourth request for L is timed so that its merge is decided in the cycle before the fill lookup of L. The testbench sweeps its issue cycle in steps of one cycle over a window around the arrival of L's last beat.

  All four requests are answered once. The new row is returned, so a later run holding 192 misses waiting in the bank does not stall before the 192nd.
  The model already fails with one waiter and a second request that merges into the same row.

Two misses of one line in successive cycles (``miss``)
  Two ports request line L so that their misses reach the miss unit one cycle apart.
  One read of L is issued and both are answered.

Fill of a displaced line during the run (``displace``, R4)
  1. Lines A, B and C are chosen so that A and B share their table 0 slot, A and C share their table 1 slot, and B's table 1 slot is free. The limit is at least 1.
  2. B is inserted into table 0 and C into table 1. If the RTL tries table 0 first, a line D that shares C's table 0 slot is inserted first and its fill returns after C is in place.
  3. A misses, is written to table 0, and B moves to the step register.
  4. The last beat of B arrives so that B's fill waits in the cycle of A's insertion.

  B's fill is looked up after the run, finds B in table 1, and answers B's waiters.

Fill of the held entry (``displace``)
  1. With the slice disabled and the tables empty, ``LIMIT`` is written to 0, and the slice is enabled again.
  2. B and C are placed as in the case before, and A becomes the held entry. The bank stops accepting.
  3. A request for A that was already in the miss queue merges into the held entry.
  4. The fill of A returns while A is held.

  Both requests for A are answered, the bank accepts again, and no second read of A is issued.

Second fill of a present line (``miss``)
  A request for line L whose tag check falls between the fill lookup of L and its tag write allocates again and issues a second read of L.
  The second fill returns its words without installing L. An assertion in the bank that no two valid ways of a set hold one tag checks that L is held once.
