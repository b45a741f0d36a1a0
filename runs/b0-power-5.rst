b0-power-5: the power build with all of its layout settings
============================================================

b0-power-3 (hold repaired 5 ps over the limit) and b0-power-4 (chains stitched again by clock leaf) were each tried alone on b0-power-2.
This run takes both, as ``make b0-layout B0_POWER=1`` sets them at 896f0dc, on the same RTL (eco/power at 2017e8b, 109,539 synthesized cells): the macro clock gates joined to the tree in their macros' places, ``SCB_SCAN_REORDER=1``, ``HOLD_SLACK_MARGIN=5`` and ``SCB_ECO_HOLD_MARGIN=5``.
It was judged by ``signoff run signoff/scb_slice_b0.toml -D b0=build/b0-power --only slack,power,ir -j 3``, which ended ``SIGNOFF PARTIAL`` with the three checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (b0-route-5, b0-signoff-1)
     - b0-power-2
     - b0-power-5
   * - Placed cells, taps and fill left out
     - 165,274
     - 155,483
     - 142,701
   * - Hold buffers
     - 35,027
     - 26,491
     - 14,282
   * - Other repair buffers
     - 19,123
     - 17,513
     - 17,024
   * - Layout gate, setup SS / hold FF (ps)
     - +9.8 / +17.6
     - +14.9 / +17.8
     - +17.7 / +8.6
   * - Sign-off setup at SS, functional (ps)
     - +6.7
     - not run
     - +16.9
   * - Sign-off hold at FF, functional and shift (ps)
     - +16.2
     - not run
     - +8.5
   * - Core clock skew, SS / FF (ps)
     - 41.0 / 31.4
     - 35.6 / 31.1
     - 36.6 / 27.4
   * - Port registers from their mean, SS / FF (ps)
     - -16.1 / -14.9
     - -16.1 / +11.5
     - -12.7 / +10.9
   * - Global route overflow, last pass
     - 2 tracks
     - 5 tracks
     - 2 tracks on 2 gcell edges
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization after routing
     - 59%
     - 59% (48,388 um2)
     - 58% (47,634 um2)
   * - Power at the workload (mW)
     - 262.19
     - 171.37
     - 170.97
   * - Static drop, VDD / VSS
     - 2.41% / 2.99%
     - 1.32% / 1.43%
     - 1.32% / 1.43%

.. list-table::
   :header-rows: 1

   * - Power by class (mW)
     - B0
     - b0-power-5
   * - Macros, clock pins
     - 116.2
     - 26.3
   * - Macros, rest of Liberty and the fixed figure
     - 83.5
     - 83.5
   * - Flip-flops
     - 30.0
     - 30.1
   * - Clock tree and gates
     - 15.6
     - 14.9
   * - Hold buffers
     - 1.9
     - 1.1
   * - Other repair buffers
     - 8.0
     - 7.7
   * - Logic
     - 7.1
     - 7.4
   * - Total
     - 262.2
     - 171.0
   * - Internal / switching / leakage
     - 155.3 / 23.7 / 3.2
     - 65.0 / 22.6 / 3.3

The two layout changes add up: 20,745 fewer hold buffers than B0, 22,573 fewer placed cells, and 0.4 mW less than b0-power-2, which is small because hold buffers drew only 1.9 mW to begin with.
Setup improved by 10 ps at sign-off, as the shorter chains and fewer buffers left room, and hold is 8.5 ps at FF, where the margin of 5 ps and the measured gap of 2.6 ps between the two timers put it.
The layout gate, ``make b0-equivalence-layout B0_POWER=1``, ``make b0-checks B0_POWER=1`` (scan shift through 36 chains in 1,140 cycles, known control outputs after reset, SLVT 3.06% synthesized) and the skew check passed.

This is the layout that release 1.1 would sign off: 171.0 mW against the aim of 236 mW, and a drop of 1.43% against the limit of 3%.

.. image:: b0-power-5-route.png
   :width: 800

The routed layout, drawn from its final DEF by ``scripts/layout_image.tcl``: the data SRAMs, register files and tags along the south edge in A0's places, and the gates beside the macros' clock pins.

Not run
-------

- Sign-off's clocks check and shift-mode audit, and every other check of a whole run, so the clock-gating checks of the 32 gates rest on the layout gate.
- The hand-off views of the power build.
