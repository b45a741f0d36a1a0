b0-signoff-1: B0's whole sign-off runs on b0-route-5
====================================================

Both runs judged the layout of b0-route-5 (runs/b0-route-5.rst), built from a clean clone of a9ceb8c that stood beside the locked limits, with build/ a link to an empty folder::

    git clone <repository> rel-b0 && cd rel-b0 && ln -s <empty folder> build
    make b0-signoff SIGNOFF_THREADS=3 SIGNOFF_ARGS=--release

That target synthesized B0, laid it out from A0's floorplan, ran the own checks, the clock skew check and the hand-off views, and then stopped at the sign-off command, which refused ``--record`` and ``--release`` together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``).
The Makefile now records by default and passes ``SIGNOFF_ARGS`` alone.
The synthesized netlist and the final netlist and DEF of the clone equal those of the working tree's build of a9ceb8c byte for byte.

Own checks and clock skew (``make b0-checks`` and ``make layout-skew`` in that target)
--------------------------------------------------------------------------------------

::

    SCAN PASS 36 chains, 1139 cycles
    XPROP PASS 7 control outputs known in 763 samples           (RTL and synthesized netlist)
    VT PASS SLVT share 5.28%, limit 28%                          (synthesized)
    VT PASS SLVT share 6.58%, limit 28%                          (routed)
    all four bad cases failed as expected
    core_clk   registers  28247  latency  569.7 to  610.7 ps  mean  590.6  skew  41.0 ps          (SS)
    core_clk   port registers  3428  ... farthest from the mean -16.1 ps                          (SS)
    core_clk   registers  28247  latency  347.1 to  378.5 ps  mean  362.0  skew  31.4 ps          (FF)
    core_clk   port registers  3428  ... farthest from the mean -14.9 ps                          (FF)
    CLOCK SKEW PASS

The recorded run
----------------

At a9ceb8c, on the clone's build::

    signoff run signoff/scb_slice_b0.toml -j 3 --record --out build/b0/signoff

It took 2 h 36 min beside A0's run, and ended::

    SIGNOFF PASS scb_slice-b0: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote 18 figures to runs/signoff.csv under ``scb_slice-b0`` without comparing them, as a recording run does; they were committed in 8a7ac96.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict, items, seconds from the start
   * - lock, rebuilt, size, structure, design
     - PASS: 1, 4, 2, 7, 14 items; 0 to 102 s
   * - placement, grid, lvs, equiv
     - PASS: 4, 7, 7, 6 items; 477 to 721 s
   * - frozen
     - PASS, 4 of 4 items (outline, pins, pin order and the places of A0's 24 macros and taps), 1,058 s
   * - crossings, rtl, bench
     - PASS: 5, 6, 16 items; 1,309 to 2,376 s
   * - parasitics, electrical, slack, corners
     - PASS: 3, 13, 36, 11 items; 2,415 to 2,422 s
   * - power, macros, coverage, ir, routing
     - PASS: 4, 19, 3, 2, 5 items; 2,735 to 3,695 s
   * - gatesim
     - PASS, 24 of 24 items, 4,225 s
   * - drc
     - PASS, 3 of 3 items, 6,568 s; the deck ran on 183 of the die's 915 windows, and 139,755 markers in 14 rules that stock blocks break too are not judged
   * - mutants
     - PASS, 2 of 2 items, 6,607 s; survivors 91 and 95 as on A0 (control mutants in the crossing FIFO's clear and the AXI4 read side's FIFO read, which the unit benches catch: ``make mutant-bench MUTANT=91`` and ``95``)
   * - exceptions, constrained, clocks, sdc
     - PASS: 3, 19, 16, 21 items; 9,336 to 9,339 s
   * - goals
     - PASS, 3 of 3 items
   * - antenna, levels, faults
     - N/A: the kit has no antenna rules; no macro is a hardened block; no [[fault]] is listed
   * - record
     - N/A, 18 figures written, not compared

Figures::

    bench_accepts_per_cycle=4 bench_quadrant_accepts_per_cycle=4 bench_hit_latency_cycles=7
    bench_held_stall_cycles_stash_on=10991 bench_held_stall_cycles_stash_off=79610
    synth_cells=109886 die_area_um2=85903 core_area_um2=82699 cell_area_um2=23208 wire_length_um=1.6155e+06
    power_mw=262.19 period_ns=0.8333 setup_slack_ns=0.006745 hold_slack_ns=0.016206
    timed_endpoints=133213 exceptions=12 excepted_endpoints=1392 max_delays_ns=0.8

Sign-off's bench counts the held stall cycles in its own simulation (10,991 with the stash and 79,610 without); the project's simulator counts 10,143 and 81,873 in the same run (runs/b0-route-5.rst).

A0 and B0 side by side
----------------------

``make b0-compare`` read this table from route-8's and b0-route-5's final DEF files in the working tree's build of a9ceb8c (which equal the clones' byte for byte); sign-off's ``frozen`` check compared the same items against A0's floorplan. Of its 27 items, none differs.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
     - Compared
   * - Die (um)
     - 603.720 x 142.290
     - 603.720 x 142.290
     - same
   * - Core rows (um)
     - (2.160, 2.160) to (601.560, 139.860)
     - (2.160, 2.160) to (601.560, 139.860)
     - same
   * - Pins
     - 2431
     - 2431
     - same
   * - g_bank[0].u_bank.u_data_high.u_ram
     - fakeram7_256x256 (2.160, 2.160) FN
     - fakeram7_256x256 (2.160, 2.160) FN
     - same
   * - g_bank[0].u_bank.u_data_low.u_ram
     - fakeram7_256x256 (59.410, 2.160) N
     - fakeram7_256x256 (59.410, 2.160) N
     - same
   * - g_bank[0].u_bank.u_mshr.u_table0.u_rf
     - fakeregfile_32x46 (92.660, 47.040) FN
     - fakeregfile_32x46 (92.660, 47.040) FN
     - same
   * - g_bank[0].u_bank.u_mshr.u_table1.u_rf
     - fakeregfile_32x46 (92.660, 30.240) FN
     - fakeregfile_32x46 (92.660, 30.240) FN
     - same
   * - g_bank[0].u_bank.u_subentry.u_store.u_rf
     - fakeregfile_64x64 (92.660, 2.160) FN
     - fakeregfile_64x64 (92.660, 2.160) FN
     - same
   * - g_bank[0].u_bank.u_tag.u_ram
     - fakeram7_128x64 (92.660, 63.840) FN
     - fakeram7_128x64 (92.660, 63.840) FN
     - same
   * - g_bank[1].u_bank.u_data_high.u_ram
     - fakeram7_256x256 (203.350, 2.160) N
     - fakeram7_256x256 (203.350, 2.160) N
     - same
   * - g_bank[1].u_bank.u_data_low.u_ram
     - fakeram7_256x256 (146.100, 2.160) FN
     - fakeram7_256x256 (146.100, 2.160) FN
     - same
   * - g_bank[1].u_bank.u_mshr.u_table0.u_rf
     - fakeregfile_32x46 (140.020, 47.040) N
     - fakeregfile_32x46 (140.020, 47.040) N
     - same
   * - g_bank[1].u_bank.u_mshr.u_table1.u_rf
     - fakeregfile_32x46 (140.020, 30.240) N
     - fakeregfile_32x46 (140.020, 30.240) N
     - same
   * - g_bank[1].u_bank.u_subentry.u_store.u_rf
     - fakeregfile_64x64 (137.740, 2.160) N
     - fakeregfile_64x64 (137.740, 2.160) N
     - same
   * - g_bank[1].u_bank.u_tag.u_ram
     - fakeram7_128x64 (129.380, 63.840) N
     - fakeram7_128x64 (129.380, 63.840) N
     - same
   * - g_bank[2].u_bank.u_data_high.u_ram
     - fakeram7_256x256 (367.120, 2.160) FN
     - fakeram7_256x256 (367.120, 2.160) FN
     - same
   * - g_bank[2].u_bank.u_data_low.u_ram
     - fakeram7_256x256 (424.370, 2.160) N
     - fakeram7_256x256 (424.370, 2.160) N
     - same
   * - g_bank[2].u_bank.u_mshr.u_table0.u_rf
     - fakeregfile_32x46 (457.620, 47.040) FN
     - fakeregfile_32x46 (457.620, 47.040) FN
     - same
   * - g_bank[2].u_bank.u_mshr.u_table1.u_rf
     - fakeregfile_32x46 (457.620, 30.240) FN
     - fakeregfile_32x46 (457.620, 30.240) FN
     - same
   * - g_bank[2].u_bank.u_subentry.u_store.u_rf
     - fakeregfile_64x64 (457.620, 2.160) FN
     - fakeregfile_64x64 (457.620, 2.160) FN
     - same
   * - g_bank[2].u_bank.u_tag.u_ram
     - fakeram7_128x64 (457.620, 63.840) FN
     - fakeram7_128x64 (457.620, 63.840) FN
     - same
   * - g_bank[3].u_bank.u_data_high.u_ram
     - fakeram7_256x256 (568.310, 2.160) N
     - fakeram7_256x256 (568.310, 2.160) N
     - same
   * - g_bank[3].u_bank.u_data_low.u_ram
     - fakeram7_256x256 (511.060, 2.160) FN
     - fakeram7_256x256 (511.060, 2.160) FN
     - same
   * - g_bank[3].u_bank.u_mshr.u_table0.u_rf
     - fakeregfile_32x46 (504.980, 47.040) N
     - fakeregfile_32x46 (504.980, 47.040) N
     - same
   * - g_bank[3].u_bank.u_mshr.u_table1.u_rf
     - fakeregfile_32x46 (504.980, 30.240) N
     - fakeregfile_32x46 (504.980, 30.240) N
     - same
   * - g_bank[3].u_bank.u_subentry.u_store.u_rf
     - fakeregfile_64x64 (502.700, 2.160) N
     - fakeregfile_64x64 (502.700, 2.160) N
     - same
   * - g_bank[3].u_bank.u_tag.u_ram
     - fakeram7_128x64 (494.340, 63.840) N
     - fakeram7_128x64 (494.340, 63.840) N
     - same

Release run, at 8a7ac96
-----------------------

8a7ac96 adds the figures above to runs/signoff.csv, and changes nothing that B0's build reads, so the clone's build of a9ceb8c was judged again after ``git pull``::

    signoff run signoff/scb_slice_b0.toml -j 3 --release --out build/b0/signoff

It ran beside A0's release run and ended::

    SIGNOFF PASS scb_slice-b0: 31 passed; not applicable: antenna, levels, faults

in 2 h 46 min. Every check gave the verdict and items of the recorded run, and ``record``, which that run only wrote, passed 20 of 20 items. From its report: static drop 2.99% on the worst rail (limit 3%), setup +6.7 ps at SS, hold +16.2 ps at FF, power 262.2 mW, clock skew 42.8 ps, utilization 59.2%, 165,274 placed cells.
