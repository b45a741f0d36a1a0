checks-1: scan shift, four-state reset and Vt share
===================================================

We ran the three checks of ``scripts/checks.mk`` and their bad cases on the netlists of the first layout run, with two simulator threads.
The layout netlist was written from ``4_cts.odb`` (clock tree built, 150,689 logic cells with 1,019 clock and 23,483 hold buffers, 8,204 tap cells, 24 macros).
The synthesized netlist is ``build/synth/scb_slice.v`` (107,729 cells, 29,008 flip-flops).
The RTL was that of the work tree, in which eight files of ``rtl/`` held changes not yet committed after 6bad88a.
Each check took 7 s or less, and the four bad cases 20 s together.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check-scan``
     - 4_cts netlist, 36 chains
     - pass: 256 bits compared at every ``scan_out`` after its chain filled, no error, no X, 1,078 cycles
   * - ``check-scan``
     - 3_place netlist of the next layout run
     - pass, as above
   * - ``check-xprop``
     - RTL
     - pass: 7 control outputs known in 763 samples, 8 unknown samples before reset
   * - ``check-xprop``
     - synthesized netlist
     - pass, as above
   * - ``check-xprop``
     - 4_cts netlist (``XPROP_NETLIST``)
     - pass, as above
   * - ``check-vt``
     - synthesized netlist
     - pass: 6,338 SLVT of 107,705 logic cells (5.88%), LVT 33.97%, RVT 60.14%
   * - ``check-vt``
     - 4_cts netlist
     - pass: 10,089 SLVT of 150,689 (6.70%), LVT 31.23%, RVT 62.08%
   * - ``check-vt``
     - 3_place netlist of the next layout run
     - pass: 9,557 SLVT of 127,037 (7.52%)

Both clocks ran in phase at 10 ns for the shift, with ``scan_en`` high and both reset pins high.
The chain report came from the next layout run, because the first run's report had been overwritten.
Its lengths (23 chains of 822 and 9 of 821 on ``core_clk``, one of 679 and three of 678 on ``fabric_clk``) follow from the flop counts alone and are the same in both runs.
A wrong length would have shown as errors, since the pattern is random at every chain.

Every control output is gated by its raw reset pin, so X can only be seen before reset is asserted.
It therefore runs two cycles with both pins high first, and fails if no output was unknown then.

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``break_scan_chain.py --mode tie``
     - SI of flop 400 of chain 7 tied low
     - fail: ``7  core_clk  822  256  132  0  no delay fits``
   * - ``break_scan_chain.py --mode bypass``
     - flop 299 of chain 33 bypassed
     - fail: ``33  fabric_clk  678  256  128  0  delay 677 inverted``
   * - ``xprop_unreset.py``
     - reset branch of ``ar_out_valid`` removed
     - fail: ``axi_arvalid  733  x at 21.684 ns, after release``
   * - ``vt_share_over.v``
     - 3 SLVT of 10 logic cells, one of them in a module used twice
     - fail: ``VT FAIL SLVT share 30.00% is over 28%``

The bypassed chain is one flop short and loses one inversion, and the bench names both.
The small netlist also holds a macro and four physical cells, and would pass at 20% if they were counted.

Not checked
-----------

- The final netlist (``6_final``) did not exist yet, so no check ran on a routed design.
- The simulator is reached through ``sim_check``, which ``tools/tools.mk`` does not define yet. These runs gave it on make's command line.
- Only shift was simulated. Capture, the test enables of the clock gates in capture and the chains' timing are not covered, because the netlists run with zero delay.
- The reset bench drives idle inputs only and judges the seven listed outputs. Data outputs (``resp_data``, ``axi_araddr``) are not judged.
- The Vt share counts cells. It says nothing about area or leakage.
