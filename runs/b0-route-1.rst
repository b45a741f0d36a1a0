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

Not done
--------

- The reviewed RTL was not laid out, and no other sign-off check was run on B0.
- The comparison table of die, core, pin count and each macro's origin and orientation from both final databases is not written yet; the ``frozen`` check above compared them.
