b0-route-4: B0 with the crossing reset fixed
============================================

The fourth B0 layout takes the RTL with eco/b0_reset.patch added at 1db9a75.
The patch fixes the crossing reset fault of A0 in B0: a reset first sets a wanted bit of its side, which holds its own end in reset and crosses on a synchronizer of its own, so both ends enter reset at once, and the request to the other side rises only when the acknowledge of the last request is low.
The flow and its settings are those of b0-route-3.

Function and logic
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make b0-unit-case TEST=reset_pairs``
     - PASS, 632 points, 472 in the window, 0 failed
   * - ``make unit-case TEST=reset_pairs`` (A0)
     - fails as before, 88 of 633 points (a listed miss of A0)
   * - ``make b0-unit-bench``
     - PASS, tb_axi_rd all and tb_async_fifo at seeds 1 to 20
   * - ``make b0-bench``
     - all 12 runs pass
   * - ``make b0-lockstep``
     - PASS, 4,684 cycles, 0 outputs differed (its traffic never starts a second reset inside an acknowledge, so it does not exercise the change)
   * - ``make b0-equivalence``, ``make b0-equivalence-layout``
     - equivalent
   * - Synthesized cells
     - 109,820 (109,654 before; u_axi_rd gains 15 cells and 6 registers, the rest is synthesis spread)

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-route-3
     - b0-route-4
   * - Setup at SS, sign-off (ps)
     - +14.0
     - +6.8
   * - Hold at FF, sign-off (ps)
     - +15.8
     - +14.2
   * - Setup at SS, flow's gate, one corner (ps)
     - +16.7
     - +10.0
   * - Hold at FF, flow's gate (ps)
     - +17.1
     - +15.8
   * - Core clock skew, SS / FF (ps)
     - 44.3 / 32.8
     - 50.3 / 34.6
   * - Port registers from their mean, SS / FF (ps)
     - -15.8 / +12.3
     - -13.6 / +13.7
   * - Global route overflow
     - 1 track
     - 0
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59%
     - 59% (48,997 um2)

Sign-off, in partial runs::

    signoff run signoff/scb_slice_b0.toml --only frozen,slack -j 2 --out ...
    signoff run signoff/scb_slice_b0.toml --only crossings,structure,size -j 2 --out ...

    PASS  frozen       4 of 4 items passed, 118 s
    PASS  slack        36 of 36 items passed, 1018 s
    figures: period_ns=0.8333 setup_slack_ns=0.006846 hold_slack_ns=0.014152

    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  crossings    5 of 5 items passed, 117 s
    figures: synth_cells=1.098e+05

Both partial runs ended ``SIGNOFF PARTIAL scb_slice-b0 (not signed off)``, with every check that they ran passing.

The routed layout is in b0-layout-route.png and its global route congestion in b0-congestion-route.png, both drawn by ``make layout-images LAYOUT_WORK=build/b0/layout``.

The hand-off views were built again (``make b0-handoff``), and the constraints and both Liberty views are committed anew in views/b0.

Not done
--------

- ``clocks``, ``placement``, ``macros``, ``grid``, ``routing``, ``drc`` and ``lvs`` passed on b0-route-3 (runs/b0-route-3.rst) and have not run on this layout.
- Every other sign-off check has not run on B0, and no whole sign-off run of B0 has been made.
- The fix was not tried at the slice's top level with a second reset inside an acknowledge, since the slice bench starts none.
