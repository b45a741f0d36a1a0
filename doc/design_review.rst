Design review
=============

The plan of the slice was reviewed twice before the RTL was written, by readers who had only the requirements and the plan.
Each finding below was shown with a concrete failing case.
The first round gave R1 to R11, the second S1 to S5.
The fixes are in the plan (doc/plan.rst) and the RTL, and each finding names the bench run or the layout run that covers it.
Bench runs are the ``+test=`` entries of design.json, run by ``make bench`` and by sign-off's ``bench`` check.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Port 5 sends A to bank 0, which waits a cycle at its arbiter, then B to bank 1, granted at once. Both hits reach port 5's output register on the same edge, and responses have no ready, so one word is lost.
     - serious
     - A lane register and a lane FIFO per bank and quadrant, a bank grants only with a lane credit for the request's quadrant, each port picks lane heads round robin, and a walker that has waited eight cycles stops its bank's grants.
     - ``workload`` (every response checked exactly once), ``latency`` (two banks answer port 5 in one cycle)
   * - R2
     - Eight registers from request pins to response pins give a hit latency of 8 against the limit of 7.
     - serious
     - Seven registers, with tag compare and the data address in one cycle (cycle 2).
     - ``latency`` prints ``hit_latency_cycles``, placed slow-corner timing of the tag-to-data-address path (runs/)
   * - R3
     - A third miss merges into entry E in the cycle in which the fill for E's line reads E through the idle read port and gets the old count. The third waiter is never answered and its row leaks.
     - serious
     - One controller owns the table ports and serves misses and fills one at a time. Every lookup compares the entry written in that cycle, and valid bits are read at compare time.
     - Pipeline model (doc/models.rst), ``miss`` (merge in the cycle before the fill's lookup)
   * - R4
     - A miss moves Y from T1[5] to T2[12] in the cycle in which Y's fill reads T1[5]. The fill clears the slot that now holds the new line, and Y stays valid with its rows freed.
     - serious
     - Fills are looked up only between insertion runs, and every lookup compares the step register, the entry being written and the held entry.
     - Pipeline model, ``displace`` (fills for displaced lines during the run)
   * - R5
     - During the replay after a fabric reset a new miss displaces A from a slot not yet scanned into one already scanned, so A's read is never issued again.
     - serious
     - No insertion run while the replay scan goes on, and duplicate fills find no entry and are dropped.
     - Message model, ``fabric_reset`` (misses pending and displacement active)
   * - R6
     - ``req_ready`` is a register and is still 1 at the first edge at which ``core_rst_n`` is low, so a request is taken at the edge that clears the port. AXI valid and ready stay high into the first cycle of ``fabric_rst_n`` likewise.
     - serious
     - ``req_ready`` and ``resp_valid`` gated by ``core_rst_n`` at every port, AXI valid and ready gated by ``fabric_rst_n``. The reset pins have input budgets for that path, and the first accepting edge after a reset is stated.
     - ``core_reset`` and ``fabric_reset`` (valid held across the asserting edge, an access in the first accepting cycle)
   * - R7
     - Beat 0 of line X is in the crossing when ``core_rst_n`` falls. Beat 1 arrives after the reset, is paired with stale contents and installed as X.
     - serious
     - Beats paired by ``rid`` and ``rlast``, mismatches dropped and counted, a fill is looked up before it is installed, and each crossing FIFO is reset as a whole.
     - ``core_reset`` and ``fabric_reset`` (reset between the two beats of a fill, then a read of that line)
   * - R8
     - Clock-gating the skid buffers and other wide port registers gives about 50 gates whose branches the tree builder does not balance, which breaks the 60 ps core skew and the port-register window.
     - serious
     - Port-path registers are never clock gated. Only inner wide registers are, and the tree is balanced against the free branches.
     - scripts/clock_skew on every routed run: route-7 gives 47.1 ps of core skew at SS (33.4 at FF) and port registers within 14.5 ps of their mean (runs/route-7.rst)
   * - R9
     - 80 mW of macro power in the south row with one source point per bump scales to about 3.1% of drop, over the 3% limit.
     - serious
     - Each bump given as points along the M9 straps under its pad, and a grid derived from where sign-off draws the current: M9 every 10 um per rail, M8 every 5.4 um over the macro row, and a grid of their own up to M7 over the register files (flow/README.rst, Power grid).
     - Sign-off ``ir`` on route-8: 2.41% on VDD (16.9 mV at a miss table's register file) and 2.60% on VSS (18.2 mV beside bank 2's subentry store), against 5.95% on route-7 (runs/route-8.rst, runs/signoff-3.rst)
   * - R10
     - At 518 by 130 um the south row fills the width with no halo, and identical banks leave 12.3 um strips beside macros, under the 14 um row rule.
     - serious
     - Mirrored bank pairs with shared logic strips, a longer core at the same area, and the channel width settled by a trial route.
     - Floorplan check in CI (scripts/check_floorplan, every row at least 14 um), global route 454 tracks of overflow before the fix and 1 to 5 after on the frozen outline, detailed route with no violation (runs/route-1.rst to route-3.rst, runs/route-7.rst)
   * - R11
     - A chain walk of eight words to a busy port holds bank 1's only line buffer, and the next R beat for bank 1 blocks fills for the other banks behind it.
     - minor
     - A one-line fill queue per bank after the crossing, which keeps one line of the walking bank from blocking the other banks' fills. A second complete line of that bank still holds the fills behind it until the walk ends.
     - ``miss`` (long chain on one bank while the other banks' fills arrive)
   * - S1
     - With two lane credits per bank and quadrant, a quadrant that uses a single bank gets two grants per five cycles, so the slice accepts 1.6 requests a cycle instead of 4. A workload spread evenly over the quadrants hides it.
     - serious
     - Six lane credits and six-entry lane FIFOs per bank and quadrant, which cover the whole loop from grant to the credit's return. Request channels are sized for one request a cycle likewise.
     - ``quadrant`` (each quadrant requests one bank, four accepted a cycle)
   * - S2
     - With the slice disabled and the tables empty, port 0 reads an uncached line and then writes a seed. The seed is applied while the read is in the miss queue with indices from the old seed, so its fill is looked up elsewhere, dropped, and the read is never answered.
     - serious
     - A guarded write waits until ports, crossbar, bank pipelines and miss queues have been empty for eight cycles, and port 0 accepts nothing until the write's response.
     - ``config`` (seed write right after a port-0 read of an uncached line)
   * - S3
     - Hits take every lane credit as soon as it returns, so a fill word for the same quadrant finds free lane cycles but never a credit, and the eight-cycle rule never acts.
     - serious
     - The walker counts every cycle in which it cannot send, for any reason. After eight, the bank grants nothing until the word has been sent, so credits come back to it.
     - ``starve``
   * - S4
     - A one-cycle core reset is missed by the fabric side's synchronizer, so the two ends of a crossing FIFO keep different pointers and stale ARs are issued.
     - serious
     - Each domain holds its reset request for the crossing until the other end acknowledges that it is in reset, and both ends are released together.
     - ``core_reset`` and ``fabric_reset`` (one-cycle resets at several phases)
   * - S5
     - A read issued before a core reset returns after it and matches the new entry of the same line, so the engine gets data from before the reset and the right fill is dropped.
     - serious
     - The fabric side counts outstanding reads through a core reset. After it, no new AR is issued and returning beats are dropped until the count is zero.
     - ``core_reset`` (memory changed across the reset)

Stash of B0
-----------

The stash of revision B0 (doc/plan.rst, Stash (B0)) was reviewed in the same way before its RTL, by a reader who had only the requirements and the changed plan and interface.
The reader recomputed the colliding keys, the final placements at each limit and the cost, and found T1 to T9, of which T2 turned out to be no fault when its case was run.
The fixes are in the plan and the interface, and the cases in the plan's B0 tests.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A fabric reset with a valid, issued stash entry S. The replay pulse clears S's issued bit, no read may leave while the replay scan runs, and the scan ended only when no entry was unissued. The scan never ends, the miss queue fills and the bank stops granting.
     - serious
     - The replay scan sweeps the tables and ends as in A0. Unissued stash entries send their reads after it, after the held entry and before the marked table entries.
     - ``fabric_reset`` (four stash entries, two unissued)
   * - T2
     - A fabric reset reaches the core end in the cycle after a fill's lookup has freed its entry and before ``fill_take``. The fill queue is emptied, and the walker would get a chain and no data, with the line in no entry at the replay.
     - none
     - Not a fault of A0, which B0 keeps. The core end's reset clears only the queue's valid bit one edge after it rises, the queue's data is never reset and cannot be loaded again while the core end is in reset, and the take after the lookup does not look at the valid bit, so the walker gets the held line.
     - ``fabric_reset`` (a one-cycle reset swept from 3 cycles before to 14 after the last beat, for a table entry and a held entry, 90 points each). A probe inside the slice showed once that the sweep hits every place around the lookup; the bench no longer keeps it, because sign-off's bench may not reach inside the slice. A copy whose reset also clears the queue's data fails at the 16 points in the window
   * - T3
     - With only a stash entry pending, a seed write after eight quiet cycles was applied by the plan's rule and refused by the interface's.
     - minor
     - A bank reports its stash as part of being empty for a guarded write.
     - ``config`` (guarded write with only the stash pending)
   * - T4
     - A freed stash entry keeps its issued bit and old key. After a fabric reset the pulse cleared it, and the entry sent a second read of a line that was by then in a table, so one fill is unmatched.
     - serious
     - An entry is unissued only when valid and not issued, in the capture, the replay and the pulse.
     - ``fabric_reset`` (replay after stash entries were freed)
   * - T5
     - The plan's load row (168 enable-loaded bits with 170 other cells) undercounts, and B0 lands near or over the 110,000 synthesized cells that sign-off fits in one level.
     - minor
     - B0's ceiling is 110,000 synthesized cells, with the parts to trim first named.
     - B0 synthesis, cells by unit
   * - T6
     - ``cfg_stash_en`` falls in the cycle of a leftover. The "full or disabled" register still reads enabled, so the bank grants one request that A0 would not.
     - minor
     - ``held_stall`` takes ``~cfg_stash_en`` directly, beside the registered "stash full".
     - ``stash`` (its stash_enable part, the enable cleared at the leftover's edge)
   * - T7
     - The plan's A0 part says the step register needs no comparator, and the B0 part listed it among the places a lookup and a fill compare.
     - minor
     - The step register is not compared.
     - Review of the RTL against the plan
   * - T8
     - The interface released a stall when a fill freed a stash entry with the stash disabled, where the plan keeps the entry held.
     - minor
     - The interface says a table slot, or with the stash enabled a stash entry.
     - ``stash`` (its stash_enable part, cleared with four entries in the stash)
   * - T9
     - No case covered a stash merge that takes the last free row, one that starts a new row in the cycle before its fill's lookup, or the replay pulse and a held capture in a move cycle.
     - minor
     - Cases added to the B0 tests.
     - ``stash``, ``fabric_reset``

The review changed no requirement.

Macro clock gates of B0
-----------------------

The macro clock gates that B0 carries from release 1.1 (Fairway-SCB slice, Macro clock gates (B0)) were reviewed in the same way after their first RTL, on the separate power build that preceded that release, by a reader who had only the requirements and the changed plan.
That RTL gated all 36 macro clock ports with the ports' own enables.
The reader found P1 to P6.
The fixes are in the plan and in the gate patch (eco/b0_rtl_macro_clocks.patch), and the gates are checked by the unit bench ``tb_gates`` (``make b0-gate-bench``, Unit benches of the units around the banks). Commands below that name ``B0_POWER=1`` are those of the power build at the commits they cite.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The plan does not say where a gate joins the tree. Joined where the macro pin was, each gate clocks its macro about 180 ps (SS) later than release 1.0 does, which takes the core skew over 60 ps, costs every path from a miss table's read data that delay, and adds it to the hold of over 3,000 macro inputs at FF.
     - serious
     - The layout makes each gate an ``ICGx5``, places it at its macro's clock pin and joins it to the tree in the macro's place, behind a buffer of its own, so that a gated register file is clocked about 8 ps earlier and a gated data SRAM about 24 ps later than in release 1.0; macro clock pins count in the core skew. The plan's first fix, a tap early by the gate's delay, was not built (Layout of scb_slice, Clock trees).
     - The clock skew check, over registers and macro clock pins, on B0's routed layout of release 1.1 (53.0 ps at SS, 34.6 ps at FF, with ``make b0-built`` at 8cbe5d8) and sign-off's slack check in its whole runs (runs/b0-signoff-2.rst)
   * - P2
     - With the gates clocked early, a gate enable has the gate's delay plus its setup, less 55 ps, than the macro pin's own enable. The miss tables' read enables come from the issue decision, their write enables from the merge compare on the table read data, and the tag's from the arbiter's grant.
     - serious
     - The miss tables and the subentry store are gated by four registers a bank, each set a cycle ahead from every term that can raise its port's enable in the next cycle, and the port's own enable decides the access. The tag SRAM is ungated. The data halves keep their enables, which come from tag-stage registers.
     - ``tb_gates`` (each macro enable pin finds its gate open, in 61,771 cycles of ``stress`` and in random inputs). Synthesis at 2017e8b: the register-driven enables arrive about 80 ps after the edge
   * - P3
     - The plan read the estimate's 1 ps to spare as a timing result for the gates, but the estimate times the gate enables at an ideal gate clock against the gate's setup, with no early tap.
     - minor
     - The plan gives the enables' arrivals and what the early tap leaves of them, and says that the estimate counts a deeper tree behind the gates. The latest path now starts at a miss table's read data (44 ps late), which the earlier build's did not.
     - ``make b0-synth B0_POWER=1`` at 2017e8b, and ten codings of the enable terms in scratch copies (60 ps late to 2 ps early)
   * - P4
     - A gate whose enable is tied to 1, or one that loses its test enable, survives every check, since the bench, lockstep run and equivalence check see no function change and ``scan_en`` is 0 in all of them.
     - serious
     - A unit bench with a checker on every macro clock port: the gated clock pulses exactly when its enable or ``scan_en`` is high, the port's own enable finds the gate open, and the miss unit's gates are closed after an idle cycle, with 13 intervals of ``scan_en``.
     - ``make b0-gate-bench``. Copies with a gate enabled by a constant, a lost test enable, a gate register without its walk start or replay term, and a gate register loaded with 1 each failed it
   * - P5
     - The stash sections said that B0 adds no clock gate and that its clock tree keeps A0's gates, which the power build contradicts.
     - minor
     - Each sentence of the plan names the release it holds for: release 1.0 of B0 has no macro gate, release 1.1 has 32.
     - Review of the plan
   * - P6
     - The gate table named ``fill_write`` and the reset list ``s2_write``. The reset list left out the issue decision's fill-waiting term. The plan did not say whether tag valid bits are reset, or that the last-write register replaces the read data when a read and a write of one slot meet through two gates, and recorded neither the equivalence check nor the cause of the cell count change.
     - minor
     - The plan names the registers behind ``fill_write``, the fill-waiting term and the crossing end that clears it, the reset tag valid bits, the replaced entry and key compare, the passing equivalence check and the cell count change.
     - ``make b0-equivalence B0_POWER=1`` and the four-state reset check at 2017e8b, both passing
