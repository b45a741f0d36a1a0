b0-route-1: revision B0 laid out from A0's floorplan
===================================================

This is the first layout of B0, made to try the way B0 starts from A0's database, with the first version of the stash RTL (eco/b0_rtl.patch at 81836ed, 109,754 synthesized cells).
That version was written before the stash review; the reviewed RTL (3a781ec) has not been laid out yet.

How it was made
---------------

``make b0-layout`` writes two files from A0's floorplan DEF (route-8's ``2_floorplan.def``, after macro placement, taps and grid) with ``scripts/floorplan_def``:

- ``a0_floorplan.def``: outline, rows, tracks, pins and the 24 macros, which B0's floorplan stage reads with ``read_def -floorplan_initialize`` (the flow's ``FLOORPLAN_DEF``). ``floorplan.tcl`` then leaves the outline alone, ``pins.tcl`` only checks that every pin has its place, and ``macros.tcl`` checks that each macro stands where its rules put it, instead of placing it.
- ``a0_frozen.def``: the same with A0's 8,204 taps, the start of the ``[frozen]`` table of signoff/scb_slice_b0.toml.

From there A0's own stage scripts insert the taps, build the grid, place, build the trees, route and repair B0's netlist.
The run took 11 minutes on four threads, beside the whole sign-off run of A0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (route-8)
     - B0 (b0-route-1)
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup at SS, one corner, worst (ps)
     - +4.1
     - +3.0 (``req_addr[236]`` into port 5)
   * - Hold at FF, one corner, worst (ps)
     - +15.6
     - +17.4
   * - Cells without fill and taps
     - 158,104
     - 159,241
   * - Utilization after routing
     - 58.4% (48,316 um2)
     - 59.0% (48,755 um2)

Sign-off's ``frozen`` check on it, against ``a0_frozen.def``::

    signoff run signoff/scb_slice_b0.toml --only frozen --out build/signoff-b0-frozen -j 1
    PASS  frozen       4 of 4 items passed, 223 s

Outline, pins, pin order and placement showed 0 changes, and none of A0's macros or taps was moved or removed (the check counts 159,217 cells added).

Both final layouts, as ``make b0-compare`` (``scripts/compare_floorplans``) reads them from the DEFs; the script exits 1 if any item differs, and did so on a copy of B0's DEF with one data SRAM moved by 0.54 um::

    make b0-compare LAYOUT_WORK=build/layout-n B0_LAYOUT=build/b0/layout-1
    27 items, 0 differ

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

Not done
--------

- The reviewed RTL was not laid out, and no other sign-off check was run on B0.
