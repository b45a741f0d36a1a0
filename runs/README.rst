Runs
====

One row for each run that decided something. Slacks are in ps at the SS corner, hold at the FF corner, and overflow is that of the global route in tracks. A synthesis row gives the synthesis estimate of the layout (``est``) and the timing with ideal clocks and unbuffered nets (``ideal``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - af7923b
     - synthesis
     - 108,527
     - est: core -63, fabric -95. ideal: -442
     - ideal: -1,113,763
     - not timed
     - n/a
     - n/a
     - 41,244 (cells 16,276, macros 24,968)
     - `synth-1.rst <synth-1.rst>`_
   * - ci-1
     - 0399776
     - placement
     - 107,855
     - est: core -27, fabric -103. placed: -232
     - placed: -900,988
     - not timed
     - n/a
     - n/a
     - 46,015 placed (56%)
     - `ci-1.rst <ci-1.rst>`_
   * - cts-1
     - 08c8356
     - clock tree
     - 107,729 synthesized
     - tree, est.: -111.8. Skew 36.0 SS, 30.7 FF
     - tree, est.: -2,346
     - tree, est.: +10.0
     - n/a
     - n/a
     - n/a
     - `cts-1.rst <cts-1.rst>`_
   * - route-1
     - 08c8356
     - GDS
     - 156,762
     - grt: -69.7. final: -20.1
     - final: -274
     - final: +5.0
     - 3
     - 4
     - 47,615 (57.5%)
     - `route-1.rst <route-1.rst>`_
   * - route-2
     - 08c8356
     - GDS, hand-off
     - 155,065
     - grt: -81.1. final: -24.7. sign-off SS: -24.1
     - final: -278
     - final: +4.2. sign-off FF: -0.4
     - 23
     - 0
     - 47,517 (57.4%)
     - `route-2.rst <route-2.rst>`_
   * - route-3
     - 6b9596a
     - GDS
     - 166,500
     - final: -66.4. Skew 86.2, fails
     - final: -2,211
     - final: -0.3
     - 18
     - 0
     - 48,711 (58.9%)
     - `route-3.rst <route-3.rst>`_
   * - route-4
     - 6b9596a
     - GDS
     - 166,873
     - final: -100.8. Skew 47.6
     - final: -2,126
     - final: -6.3
     - 7
     - 0
     - 48,777 (59.0%)
     - `route-3.rst <route-3.rst>`_
   * - route-5
     - 6b9596a
     - GDS
     - 158,371
     - final: -45.1. Skew 65.0, fails
     - final: -530
     - final: -6.7
     - 5
     - 0
     - 48,026 (58.1%)
     - `route-3.rst <route-3.rst>`_
   * - route-6
     - 6b9596a
     - GDS, hand-off
     - 158,908
     - final: -88.5. Skew 50.4
     - final: -1,305
     - final: -2.6
     - 5
     - 0
     - 47,938 (58.0%)
     - `route-3.rst <route-3.rst>`_

   * - route-7
     - 6b9596a
     - GDS, ECO, whole sign-off: OPEN, 27 passed, ``ir`` open (`signoff-2.rst <signoff-2.rst>`_; earlier partial run `signoff-1.rst <signoff-1.rst>`_)
     - 157,909
     - final: -28.3 (4 reset port paths). sign-off SS: +1.2. Skew 47.1
     - final: -99
     - final: +17.0. sign-off FF: +16.9
     - 3
     - 0
     - 48,257 (58%)
     - `route-7.rst <route-7.rst>`_
   * - grid-1 (layout-f)
     - 6b9596a
     - GDS, ECO; sign-off ``ir``, ``slack``, ``drc`` (sampled) passed, and ``grid`` and ``routing`` on layout-e with the same grid
     - 166,194
     - final: -48.4 (8 reset port paths), -0.6 (one input path). sign-off SS: +5.5
     - final: -213
     - sign-off FF: +15.9
     - 11
     - 0
     - 48,986 (59%)
     - `grid-1.rst <grid-1.rst>`_
   * - route-8 (layout-n)
     - 6b9596a
     - GDS, ECO, whole sign-off: PASS, 27 passed (`signoff-3.rst <signoff-3.rst>`_)
     - 158,104
     - one corner: +4.1 (input path). sign-off SS: +1.8
     - final, both corners: -402 (reset port paths, read short)
     - one corner: +15.6. sign-off FF: +16.0
     - 0
     - 0
     - 48,316 (58%)
     - `route-8.rst <route-8.rst>`_
   * - b0-route-1
     - B0 81836ed
     - GDS, ECO, sign-off ``frozen`` passed against route-8's floorplan
     - 159,241
     - one corner: +3.0 (input path)
     - final, both corners: -407
     - one corner: +17.4
     - 0
     - 0
     - 48,755 (59%)
     - `b0-route-1.rst <b0-route-1.rst>`_
   * - b0-route-2
     - B0 3a781ec
     - GDS, ECO; sign-off ``frozen`` passed, ``slack`` failed, ``ir`` did not run
     - 160,428
     - one corner: +3.2. sign-off SS: -14.8 (20 port register endpoints)
     - sign-off: -70
     - sign-off FF: +16.0
     - 1
     - 0
     - 48,834 (59%)
     - `b0-route-2.rst <b0-route-2.rst>`_
   * - b0-route-3
     - 2c50a8d, B0 3a781ec
     - GDS, ECO with the reference pin picked on routed wires; sign-off frozen, slack, clocks, placement, macros, grid, routing, drc and lvs passed
     - not counted
     - one corner: +16.7. sign-off SS: +14.0
     - not read
     - sign-off FF: +15.8
     - 1
     - 0
     - 48,987 (59%)
     - `b0-route-3.rst <b0-route-3.rst>`_
   * - b0-route-4
     - 1db9a75, B0 with the crossing reset fix
     - GDS, ECO; sign-off frozen, slack, crossings, structure and size passed
     - not counted
     - one corner: +10.0. sign-off SS: +6.8
     - not read
     - sign-off FF: +14.2
     - 0
     - 0
     - 48,997 (59%)
     - `b0-route-4.rst <b0-route-4.rst>`_
   * - b0-route-5
     - a9ceb8c, B0 whose crossing reset starts from known values
     - GDS, ECO; own checks, gate and proofs passed
     - 109,910 synthesized
     - one corner: +9.8
     - not read
     - one corner FF: +17.6
     - 2
     - 0
     - 48,990 (59%)
     - `b0-route-5.rst <b0-route-5.rst>`_
   * - signoff-4
     - 6b9596a (A0), at a9ceb8c and 8a7ac96
     - whole sign-off with the release bars: PASS, 30 passed, at both commits
     - 158,080 placed
     - sign-off SS: +1.8
     - not read
     - sign-off FF: +16.0
     - 0
     - 0
     - 22,534 cells (58.4%)
     - `signoff-4.rst <signoff-4.rst>`_
   * - b0-signoff-1
     - B0 at a9ceb8c, and 8a7ac96
     - whole sign-off: PASS, 30 passed, recorded at a9ceb8c; with the release bars at 8a7ac96: PASS, 31 passed
     - 109,886 synthesized
     - sign-off SS: +6.7
     - not read
     - sign-off FF: +16.2
     - 2
     - 0
     - 23,208 cells (59%)
     - `b0-signoff-1.rst <b0-signoff-1.rst>`_
   * - b0-power-1
     - B0 power build (d15521f), flow at 8a46410
     - GDS, ECO; gate, proofs and own checks passed; sign-off power 169.3 mW and drop 1.46%
     - 166,197 placed
     - one corner: +7.4
     - not read
     - one corner FF: +17.5
     - 1
     - 0
     - 49,137 (59%)
     - `b0-power-1.rst <b0-power-1.rst>`_
   * - b0-power-2
     - B0 power build (2017e8b), flow at 44f1a62
     - GDS, ECO; gate, proofs and own checks passed; sign-off power 171.4 mW and drop 1.43%
     - 155,483 placed
     - one corner: +14.9
     - not read
     - one corner FF: +17.8
     - 5
     - 0
     - 48,388 (59%)
     - `b0-power-2.rst <b0-power-2.rst>`_
   * - b0-power-3
     - B0 power build (2017e8b), hold margin 5 ps
     - GDS, ECO; gate passed; sign-off slack, power 171.0 mW and drop 1.43% passed
     - 151,138 placed
     - sign-off SS: +16.7
     - not read
     - sign-off FF: +8.1
     - 3
     - 0
     - 48,075 (58%)
     - `b0-power-3.rst <b0-power-3.rst>`_
   * - b0-power-4
     - B0 power build (2017e8b), chains by clock leaf, hold margin 15 ps
     - GDS, ECO; gate, proofs, own checks and skew passed; sign-off power 170.7 mW; 16,378 hold buffers
     - 144,726 placed
     - one corner: +11.6
     - not read
     - one corner FF: +16.2
     - 2
     - 0
     - 47,702 (58%)
     - `b0-power-4.rst <b0-power-4.rst>`_
   * - b0-power-5
     - B0 power build (2017e8b), settings of 896f0dc
     - GDS, ECO; gate, proofs, own checks and skew passed; sign-off slack, power 171.0 mW and drop 1.43% passed
     - 142,701 placed
     - sign-off SS: +16.9
     - not read
     - sign-off FF: +8.5
     - 2
     - 0
     - 47,634 (58%)
     - `b0-power-5.rst <b0-power-5.rst>`_
   * - b0-signoff-2
     - B0 release 1.1 (cd48788, 335169e), and eaad0bc
     - recording run of 22 checks: PARTIAL, 22 passed; clocks audit: 4 passed; with the release bars at eaad0bc: PASS, 31 passed
     - 109,515 synthesized, 142,701 placed
     - sign-off SS: +16.9
     - not read
     - sign-off FF: +8.5
     - 2
     - 0
     - 21,853 cells (57.6%)
     - `b0-signoff-2.rst <b0-signoff-2.rst>`_
   * - signoff-6
     - A0 release 1.0 and B0 release 1.1 layouts, at 8cbe5d8
     - whole recording runs side by side: A0 PASS, 29 passed; B0 PASS, 30 passed; skew over register and macro clock pins 56.8 ps (A0) and 53.0 ps (B0) at SS, 72.5 ps on release 1.0's B0
     - 106,435 and 109,515 synthesized
     - sign-off SS: +1.8 (A0), +16.9 (B0)
     - not read
     - sign-off FF: +16.0 (A0), +8.5 (B0)
     - unchanged
     - 0
     - unchanged
     - `signoff-6.rst <signoff-6.rst>`_

Other records: `reset-probe.rst <reset-probe.rst>`_ (the reset pin budgets), `b0-power-0.rst <b0-power-0.rst>`_ (B0's power by class, unit and kind of cell), `drc-1.rst <drc-1.rst>`_ (further DRC draws on both release layouts), `ci-2.rst <ci-2.rst>`_ (CI's steps side by side) and `signoff-5.rst <signoff-5.rst>`_ (``make signoff`` of both revisions from a clean checkout).

``signoff.csv`` is written by the sign-off command (``signoff run ... --record``, which ``make signoff`` and ``make b0-signoff`` run unless told otherwise) and holds the figures of both revisions' whole runs in `signoff-6.rst <signoff-6.rst>`_ (rows ``scb_slice`` and ``scb_slice-b0``; A0's equal those of `signoff-3.rst <signoff-3.rst>`_, and B0's release 1.0 figures are in `b0-signoff-1.rst <b0-signoff-1.rst>`_); later runs, and every release run, compare their figures with it.
