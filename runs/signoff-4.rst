signoff-4: A0's whole sign-off runs with the release bars
==========================================================

Both runs judged route-8 (runs/route-8.rst), built from a clean clone of a9ceb8c that stood beside the locked limits, with build/ a link to an empty folder::

    git clone <repository> rel-a0 && cd rel-a0 && ln -s <empty folder> build
    make signoff SIGNOFF_THREADS=3 SIGNOFF_ARGS=--release

That target synthesized the frozen RTL, laid out route-8, ran the own checks, the clock skew check and the hand-off views, and then stopped at the sign-off command, which refused ``--record`` and ``--release`` together.
The synthesized netlist and the final netlist and DEF of the clone equal those of the working tree's build byte for byte, and the hand-off views equal those committed in views/a0.

Own checks and clock skew
-------------------------

The same as in signoff-3 (runs/signoff-3.rst)::

    SCAN PASS 36 chains, 1115 cycles
    XPROP PASS 7 control outputs known in 763 samples           (RTL and synthesized netlist)
    VT PASS SLVT share 4.21%, limit 28%                          (synthesized)
    VT PASS SLVT share 7.33%, limit 28%                          (routed)
    core_clk   registers  27483  latency  574.6 to  624.6 ps  mean  602.0  skew  50.0 ps          (SS)
    core_clk   port registers  3428  ... farthest from the mean +17.0 ps                          (SS)
    core_clk   registers  27483  latency  350.7 to  388.7 ps  mean  369.0  skew  38.0 ps          (FF)
    core_clk   port registers  3428  ... farthest from the mean +15.4 ps                          (FF)
    CLOCK SKEW PASS

First release run, at a9ceb8c
-----------------------------

On the clone's build::

    signoff run signoff/scb_slice.toml -j 3 --release --out build/signoff

It took 2 h 13 min beside B0's recorded run, and ended::

    SIGNOFF PASS scb_slice: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict, items, seconds from the start
   * - lock
     - PASS, 2 of 2 items (the project's copy of the limits equals the locked one)
   * - rebuilt
     - PASS, 4 of 4 items (views/a0 against the views just built)
   * - size, design, structure, crossings, equiv, lvs
     - PASS: 2, 14, 7, 5, 6, 7 items; 41 to 649 s
   * - rtl, grid, placement, electrical, parasitics, slack, corners
     - PASS: 6, 7, 4, 13, 3, 36, 11 items; 1,166 to 1,291 s
   * - coverage, power, ir, macros, bench, routing, gatesim
     - PASS: 3, 4, 2, 19, 16, 5, 24 items; 1,492 to 3,295 s
   * - drc
     - PASS, 3 of 3 items, 5,671 s; the deck ran on 183 of the die's 915 windows, and 139,381 markers in 14 rules that stock blocks break too are not judged
   * - mutants
     - PASS, 2 of 2 items, 5,802 s; survivors 91 and 95, which the unit benches catch
   * - exceptions, clocks, constrained, sdc
     - PASS: 3, 16, 19, 21 items; 7,997 to 7,999 s
   * - goals
     - PASS, 3 of 3 items
   * - record
     - PASS, 18 of 18 items: every figure within 2% of runs/signoff.csv, written by signoff-3 at c693118
   * - frozen, antenna, levels, faults
     - N/A: A0's configuration freezes nothing; the kit has no antenna rules; no macro is a hardened block; no [[fault]] is listed

Figures, equal to those of signoff-3::

    bench_accepts_per_cycle=4 bench_quadrant_accepts_per_cycle=4 bench_hit_latency_cycles=7
    synth_cells=106435 die_area_um2=85903 core_area_um2=82699 cell_area_um2=22534 wire_length_um=1.5832e+06
    power_mw=260.33 period_ns=0.8333 setup_slack_ns=0.0018 hold_slack_ns=0.015979
    timed_endpoints=130143 exceptions=12 excepted_endpoints=1384 max_delays_ns=0.8
    ir_drop_pct=2.599 (18.2 mV) clock_skew_ns=0.0528 port_skew_ns=0.0190 clock_slew_ps=28.0
    utilisation_pct=58.4 router_violations=0 drc_violations=0 control_mutants_percent=90 lines_percent=100 branches_percent=100

Release run, at 8a7ac96
-----------------------

8a7ac96 adds B0's recorded figures to runs/signoff.csv, and changes nothing that A0's build reads, so the clone's build of a9ceb8c was judged again after ``git pull``::

    signoff run signoff/scb_slice.toml -j 3 --release --out build/signoff

It ran beside B0's release run and ended::

    SIGNOFF PASS scb_slice: 30 passed; not applicable: frozen, antenna, levels, faults

in 2 h 21 min. Every check gave the verdict and items of the first release run, ``record`` passed 18 of 18 items, and the figures are the same.
