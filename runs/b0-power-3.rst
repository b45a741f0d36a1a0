b0-power-3: hold repaired to the measured gap between the flow's timer and sign-off's
======================================================================================

The flow repairs hold 15 ps over the limit at every stage (``HOLD_SLACK_MARGIN``), on top of the 8 ps hold uncertainty, and sign-off read B0's worst hold slack as +16.2 ps at FF.
We measured how far the flow's timer and sign-off's read FF hold apart on B0's released layout, endpoint by endpoint, and set the power build's margin from that.

Measurement
-----------

The flow's endpoint report was run on b0-route-5's final database and extracted wires with ``ENDS_SLACK_MAX=60`` (every hold endpoint below 60 ps), once with the fast corner alone and once in the session with both corners and the flow's own constraints, which the repair stages read.
scripts/hold_compare set each endpoint against sign-off's hold slack in the same layout's release run (b0-signoff-1, functional mode at FF).
Both sessions gave the same figures. In the two-corner session::

    310 scan enable endpoints left out
    57135 endpoints, flow's worst 17.6 ps, sign-off's worst 16.2 ps
    flow slack (ps)    endpoints  median     p99    most   flow less sign-off (ps)
    15 to 20                  92     0.2     1.4     2.6
    20 to 25                5833     0.3     1.3     2.2
    25 to 40               26055     0.5     5.0     9.0
    40 to 60               25138     0.9     6.1    11.6

Near the repair target the flow reads at most 2.6 ps more hold than sign-off. The larger gaps are on endpoints with 25 ps or more, which no margin of a few ps reaches.
The scan enable pins are timed by the flow, which leaves ``scan_en`` free, and not by sign-off's functional mode, which holds it at 0.

Fix
---

The power build repairs hold 5 ps over the limit at the tree, at global route and after routing (``HOLD_SLACK_MARGIN=5``, ``SCB_ECO_HOLD_MARGIN=5`` in the power build's layout settings, 513559f), 2.6 ps for the measured gap and the rest for the spread that routing adds after the tree.
A0 and the released B0 keep 15 ps, so their databases do not change.
The layout was made with the settings given to ``make b0-layout B0_POWER=1`` on the command line at eb33090, on the RTL and flow of b0-power-2, and judged with ``signoff run signoff/scb_slice_b0.toml -D b0=build/b0-power --only slack,power,ir -j 2``, which ended ``SIGNOFF PARTIAL`` with the three checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-power-2 (15 ps)
     - b0-power-3 (5 ps)
   * - Placed cells, taps and fill left out
     - 155,483
     - 151,138
   * - Hold buffers
     - 26,491
     - 22,250
   * - Layout gate, setup SS / hold FF (ps)
     - +14.9 / +17.8
     - +7.1 / +8.2
   * - Sign-off setup at SS, functional (ps)
     - not run
     - +16.7
   * - Sign-off hold at FF, functional and shift (ps)
     - not run
     - +8.1
   * - Global route overflow, last pass
     - 5 tracks
     - 3 tracks on 3 gcell edges
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59% (48,388 um2)
     - 58% (48,075 um2)
   * - Power at the workload (mW)
     - 171.37
     - 171.03
   * - Hold buffers' power (mW)
     - 1.59
     - 1.31
   * - Other repair buffers' power (mW)
     - 7.64
     - 7.56
   * - Static drop, VDD / VSS
     - 1.32% / 1.43%
     - 1.32% / 1.43%

Sign-off reads the worst hold 0.1 ps under the flow's one-corner gate (+8.1 against +8.2 ps), so the margin holds.
The 4,241 fewer hold buffers save 0.3 mW of their own and a little switching in the other buffers, 0.34 mW in all, and free 313 um2.

Not run
-------

- Sign-off's clocks, shift-mode audit and the rest of a whole run on this layout.
- The gap was measured on B0's released layout and applied to the power build. It has not been measured on the power build's own layout.
- The scan chains keep the order of their stitch by location, and the hold need that the chain order sets is untouched here.
