b0-route-3: B0's ECO with the reference pin picked on routed wires
=================================================================

The third B0 layout takes the same stash RTL as b0-route-2 (eco/b0_rtl.patch at 3a781ec) through ``make b0-layout`` at 2c50a8d.
Only the ECO stage after routing changed, and only for B0 (``B0_ECO_SETTINGS`` in the Makefile):

- The stage extracts the routed wires, reads them back and sources the constraints again with the tree built, so that the port delays' reference pin is the register nearest the mean arrival on routed wires, as sign-off picks it.
- The setup aim is 13 ps above the limit, against A0's 5, to cover the 6 to 9% more capacitance that sign-off reads on the long M5 to M7 wires (runs/b0-route-2.rst).

A0 was laid out again after the change, and its final netlist and DEF are byte for byte those of the layout before it.

Sign-off ran in two partial runs beside each other::

    signoff run signoff/scb_slice_b0.toml --only frozen,slack,clocks -j 2 --out ...
    signoff run signoff/scb_slice_b0.toml --only placement,macros,grid,routing,drc,lvs -j 2 --out ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-route-2
     - b0-route-3
   * - Setup at SS, sign-off (ps)
     - -14.8, 20 endpoints
     - +14.0
   * - Hold at FF, sign-off (ps)
     - +16.0
     - +15.8
   * - Setup at SS, flow's gate, one corner (ps)
     - +3.2
     - +16.7
   * - Hold at FF, flow's gate (ps)
     - +17.3
     - +17.1
   * - Core clock skew, SS / FF (ps)
     - not measured
     - 44.3 / 32.8
   * - Port registers from their mean, SS / FF (ps)
     - not measured
     - -15.8 / +12.3
   * - Global route overflow
     - 1 track
     - 1 track, on M4 at (541.5, 4.6) um at the die's south edge, with free tracks
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59%
     - 59% (48,987 um2)

Sign-off checks, each run alone::

    PASS  frozen       4 of 4 items passed, 107 s
    PASS  slack        36 of 36 items passed, 934 s
    PASS  clocks       16 of 16 items passed, 8246 s
    figures: period_ns=0.8333 setup_slack_ns=0.014045 hold_slack_ns=0.015779
    PASS  grid         7 of 7 items passed, 98 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 259 s
    PASS  macros       19 of 19 items passed, 866 s
    PASS  routing      5 of 5 items passed, 1510 s
    figures: die_area_um2=85903 core_area_um2=82699 cell_area_um2=23206 wire_length_um=1.6058e+06

The ``clocks`` check alone took 2 h 17 min of its timing audit on two jobs.
The clock skew figures are the project's own check (``make layout-skew`` on B0's final layout, one corner a session).
The hand-off views were built again (``make b0-handoff``); the abstract and constraints are unchanged, and both Liberty views changed with the repair and are committed anew in views/b0.

Not done
--------

- The other sign-off checks (bench, coverage, mutants, gatesim, equivalence and logic checks, power, ir, electrical, corners, parasitics, sdc, constrained, exceptions, rebuilt, goals, record) have not run on this layout, and no whole sign-off run of B0 has been made.
- The one track of global route overflow stays; the router clears it, with no violation.
- The crossing-reset fault of A0 is still in B0's RTL.
