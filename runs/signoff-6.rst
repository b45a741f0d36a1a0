signoff-6: core skew over the macro clock pins, the AR word register's crossing entry, and whole runs of both revisions
=======================================================================================================================

The plan holds the core skew limit of 60 ps over every sink of ``core_clk``, macro clock pins included (Fairway-SCB slice, Clock trees, and Macro clock gates (B0), Timing), but ``scripts/clock_skew`` judged the flip-flops alone and only printed the macros' offsets.
Both revisions also declared every AR and R FIFO word qualified, because "FIFO words are read only behind the synchronized write pointer", and the AR word register does not meet that reason.
This record covers the check and the declaration as changed, the skew of every release layout under the new check, and a whole sign-off run of each revision at 8cbe5d8.
No layout changed: the clean clone's final netlists and DEF equal release 1.0's A0 and release 1.1's B0 byte for byte.

Core skew with the macro clock pins
-----------------------------------

The check now takes the 36 macro clock pins (a gated macro behind its gate) as sinks of the core tree beside the flip-flops, each at the mean of its early and late arrival, and fails when the span of all sinks is over 60 ps.
It still prints the span of the registers alone, and the port window and the macro offsets still count from the register mean, as the port budgets do.
Figures from ``make layout-skew`` on the final databases and their extracted wires, one corner a session:

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers alone, SS / FF
     - All sinks, SS / FF
     - Data SRAMs from the register mean, SS
     - Verdict
   * - A0, release 1.0 (route-8)
     - 50.0 / 38.0 ps
     - 56.8 / 40.8 ps
     - -34.2 to -15.4 ps
     - pass
   * - B0, release 1.1 (b0-power-5)
     - 36.6 / 27.4 ps
     - 53.0 / 34.6 ps
     - -27.4 to -9.5 ps
     - pass
   * - B0, release 1.0 (b0-route-5)
     - 41.0 / 31.4 ps
     - 72.5 / 49.6 ps
     - -47.0 to -17.4 ps
     - fails at SS

A0 and B0 of release 1.1 were measured in a clean clone of 8cbe5d8 (``make a0-built``, ``make b0-built``), and release 1.0's B0 in a worktree of 8a7ac96 whose ``6_final.def`` and ``6_final.v`` came out equal to that release's (197856f7..., 4aac7470...), with the check of 8cbe5d8.
Release 1.0's B0 at SS::

    core_clk   registers  28247  latency  569.7 to  610.7 ps  mean  590.6  skew  41.0 ps
    core_clk   sinks  28283 (36 macro clock pins)  latency  543.6 to  616.1 ps  skew  72.5 ps
      earliest  543.6 ps  g_bank[1].u_bank.u_data_high.u_ram/clk
      latest    616.1 ps  g_bank[0].u_bank.u_tag.u_ram/clk
    FAIL core_clk skew 72.5 ps over its 28283 sinks is over 60 ps

Its data SRAMs hang one level above their nearest register leaf (``SCB_EARLY_CLOCK_MACROS``), for the 50 ps of hold of their inputs, and came out up to 47 ps early, while its tag SRAMs came 25.5 ps late.
Release 1.1 replaces that layout, and its macro gates take each data SRAM's place in the tree, so its data SRAMs sit at most 27.4 ps early.
Release 1.0's B0 is not mended, since it is no longer the revision that ships. It is listed as a miss in the README.
A0 passes with 3.2 ps to spare at SS, and its data SRAMs are the earliest sinks.

``make layout-skew-case`` writes a copy of the final database in which the clock buffer of ``g_bank[0].u_bank.u_data_low.u_ram`` takes ``core_clk`` straight from the port, and passes only if the check fails with that pin as the earliest sink.
It failed as it must on both layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - All sinks, SS / FF
     - Earliest sink at SS
   * - A0
     - 567.8 / 345.1 ps
     - the changed data SRAM, 58.6 ps
   * - B0
     - 500.5 / 309.1 ps
     - the changed data SRAM, 76.8 ps

The AR word register
--------------------

``ar_out_word`` loads the AR FIFO's head at every ``fabric_clk`` edge at which the output register is free, also while the FIFO is empty.
The head of an empty FIFO is the entry that ``core_clk`` writes next, so the register can sample an entry in mid-write and go metastable.
``axi_arvalid`` rises only behind the synchronized write pointer, at the edge at which the word loads again from the settled entry, so no wrong read leaves, but ``axi_araddr`` and ``axi_arid`` can carry an unsettled value while ``axi_arvalid`` is low.

The first fix tried was in the RTL: the word loads only on a pop (``if (ar_pop)`` in place of ``if (ar_out_free)``), which makes the register qualified by the pointer.
A0's unit bench, bench and equivalence check passed on it, and so did B0's unit bench and bench, but B0's lockstep run against its copy of A0, which stays at the frozen RTL, failed::

    cycle 52 ERROR lockstep: axi_ar differs from A0 at a core_clk edge, bits XxxxxxxxX0XxxxxxxxX000 against 2400044000240004400035

The lockstep compares the AR outputs in every cycle, also with ``axi_arvalid`` low, so any fix of the register fails it.
The change was therefore not kept, and the register is declared in a crossing entry of its own, ahead of the qualified one, with the reason that holds for it (scheme ``other``, from ``u_axi_rd.u_ar_fifo.g_entry*`` to ``u_axi_rd.ar_out_word*``).
The qualified entry now covers the R FIFO words alone, which enter the beat register through its clock gate, whose enable needs the synchronized write pointer.
B0's synchronizer entry also names the wanted bits of its crossing reset, which its ``core_pend`` and ``fabric_pend`` patterns match.

In both runs below the crossing check passed 6 of 6 items, and its table gives 136 crossings (34 bits from each of 4 entries) from the AR words to ``ar_out_word`` under the new entry, listed and not verified, and 2,336 (292 bits from each of 8 entries) from the R words to the beat register as qualified.

Whole runs
----------

Both revisions were built in a clean clone of 8cbe5d8 that stood beside the locked limits, with build/ a link to an empty folder: ``make a0-built``, then ``make b0-built``, each with its own checks, skew check and bad case, and hand-off views.
A0's whole run (``make a0-signoff-run``) started when A0's build had ended, and B0's when its own had, so the two runs went side by side for the first time, at ``SIGNOFF_THREADS=2`` each and with the default ``SIGNOFF_ARGS=--record``::

    SIGNOFF PASS scb_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS scb_slice-b0: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Started (UTC)
     - Took
   * - A0's whole run
     - 23:54:48
     - 2 h 41 min
   * - B0's whole run
     - 00:01:48
     - 2 h 55 min

The machine's available memory, sampled every 30 s, fell no lower than 10 GB of 47 GB, with a CI run, two layouts and unit benches beside the runs for part of the time, so two whole runs at two jobs each fit where two at three jobs do not (runs/signoff-5.rst, Memory).

Lines of the two reports (A0, then B0)::

    PASS  crossings    6 of 6 items passed, 1206 s
    PASS  slack        36 of 36 items passed, 3118 s
    PASS  ir           2 of 2 items passed, 2562 s
    PASS  drc          3 of 3 items passed, 9000 s
    PASS  clocks       16 of 16 items passed, 9659 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    PASS  crossings    6 of 6 items passed, 451 s
            note: listed with a reason, and not verified: other/u_axi_rd.u_ar_fifo.g_entry*
    PASS  slack        36 of 36 items passed, 3018 s
            note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeregfile_32x46 and 1 more are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 9990 s
    PASS  drc          3 of 3 items passed, 10355 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The layouts judged are those of the pictures runs/layout-route.png (A0) and runs/b0-11-route.png (B0), since neither changed.

Both runs rewrote runs/signoff.csv.
A0's 16 figures came out unchanged, and so did B0's except ``timed_endpoints``, 133,339 against the 133,213 that release 1.0's run had left, since release 1.1's figures had been recorded by a run of 22 checks without the clocks audit (runs/b0-signoff-2.rst, Recording run).
Every row of the file now comes from a whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup at SS, hold at FF
     - +1.8 ps, +16.0 ps
     - +16.9 ps, +8.5 ps
   * - Power at the workload
     - 260.3 mW
     - 171.0 mW
   * - Timed endpoints, exceptions, excepted endpoints
     - 130,143, 12, 1,384
     - 133,339, 12, 1,392

Sign-off's mutant draws left the survivors of the releases: 91 and 95 on A0, and 91, 94 and 97 on B0.
The unit benches catch 91 and 95 (97 on B0), and the unit bench of the gates now catches 94 (``make b0-mutant-gate-bench``, all four runs fail, the first error a miss-table read gate register open with an entry held and no retry pending).
``drc`` ran the deck on its usual 183 of 915 windows in each run, and no further draw was made, since neither GDS changed.

CI (``bash .ci/run``) on a clean clone of de2eb3c, with an empty ``HOME``, passed 29 of 29 steps in 578 s, the gate mutant among them.

Not done
--------

- Release 1.0's B0 keeps its skew miss. It was measured and not mended.
- The fix of the AR word register in the RTL was not kept, so the register can still carry an unsettled word while ``axi_arvalid`` is low.
- No ``--release`` run was made at 8cbe5d8. The runs above record, and do not compare.
