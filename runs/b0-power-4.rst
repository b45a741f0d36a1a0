b0-power-4: the power build's scan chains ordered by clock leaf
===============================================================

This is the power build of b0-power-2 (B0 with the power patches at 2017e8b, 32 macro clock gates), laid out from A0's floorplan with ``make b0-layout B0_POWER=1`` with the chain reorder of 5d32a56 and hold still repaired 15 ps over the limit, as in b0-power-2 (the 5 ps of b0-power-3 joined the settings afterwards).
The synthesized netlist is the same as b0-power-2's (109,539 cells), so every difference below comes from the flow.

Cause
-----

The chains are stitched by location after the first global placement, when no clock tree exists yet.
Neighbours in a chain therefore hang on different leaves of the tree at more than half of the links (16,945 of 30,957 in this layout, read at the tree), and hold on each such ``SI`` takes the skew between the two leaves.
In A0's layout, which the flow at 5d32a56 rebuilds unchanged, 16,038 hold buffers stand between a flop's ``QN`` and the ``SI`` of a neighbour on another leaf, against 191 on the 14,336 links within one leaf.
b0-power-2 had 26,491 hold buffers in all.

Fix
---

With ``SCB_SCAN_REORDER=1``, which ``B0_POWER=1`` passes to the layout, ``flow/scan_reorder.tcl`` stitches each chain again after the tree is balanced and the macros are joined, before timing repair.

- A chain keeps its flops, its ports and its last flop, so lengths, domains and the rule on synchronizer first stages stay as the stitch left them. The number of inverting stages is unchanged, so the chain needs no other inverter at its end.
- Its flops are grouped by the net on their ``CLK`` pin. The chain starts on its old first flop's leaf, moves each time to the leaf that holds the nearest flop, and walks each leaf by nearest neighbour. The last flop's leaf comes last.
- Each ``SI`` is joined to the ``QN`` net of the flop before it, and repeaters that fed only a moved ``SI`` are removed.
- The chain report is written again, so the scan shift check reads the same lengths and domains.

::

    [INFO FLW-0972] Scan reorder: 36 chains, leaf changes 16945 before and 3030 after, chain length 157323 um before and 79983 um after, 415 repeaters removed.

The hold repair after the tree then found 6,172 endpoints below its margin and inserted 10,817 hold buffers.

Results
-------

Setup and hold are the layout gate's, one corner a session (``make b0-layout-gate B0_POWER=1``), and skew comes from ``make layout-skew`` on the extracted wires.
Hold buffers are the instances that hold repair names, counted in ``6_final.v``.
The links of a chain were read from the same netlist by a short script that is not kept, following each ``SI`` back through buffers to the flop that drives it.
Power comes from ``signoff run signoff/scb_slice_b0.toml -D b0=build/b0-power --only power --out build/so-scan -j 2``, which ended ``SIGNOFF PARTIAL`` with the power check passed (890 s), and scripts/power_breakdown split its table. Its totals equal the report's in every class.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-power-2
     - b0-power-4
   * - Synthesized cells
     - 109,539
     - 109,539
   * - Placed cells, taps and fill left out
     - 155,483
     - 144,726
   * - Hold buffers in the final netlist
     - 26,491
     - 16,378
   * - Hold buffers inserted after the tree, at global route, in the ECO
     - not read
     - 10,850, 3,585, 2,421
   * - Chain links within one leaf, and hold buffers on them
     - not read
     - 27,927 and 81
   * - Chain links across leaves, those with hold buffers, and hold buffers on them
     - not read
     - 3,030, 1,682 and 2,869
   * - Other repair buffers
     - 17,513
     - 17,078
   * - Clock buffers, clock gates
     - 2,074, 78
     - 2,074, 78
   * - Setup at SS, layout gate (ps)
     - +14.9
     - +11.6
   * - Hold at FF, layout gate (ps)
     - +17.8
     - +16.2
   * - Core clock skew, SS / FF (ps)
     - 35.6 / 31.1
     - 37.1 / 27.5
   * - Port registers from their mean, SS / FF (ps)
     - -16.1 / +11.5
     - -14.5 / +9.2
   * - Global route overflow, last pass
     - 5 tracks on 5 gcell edges
     - 2 tracks on 2 gcell edges
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59% (48,388 um2)
     - 58% (47,702 um2)
   * - SLVT share, routed
     - 7.03%
     - 8.10%
   * - Power at the workload (mW)
     - 171.4
     - 170.7

The layout gate read::

    router violations 0
    setup: worst slack 11.6 ps, req_addr[245] -> g_port[6].g_portn.u_port.entry0[10]$_DFFE_PP_/D, 0 failing endpoints
    hold: worst slack 16.2 ps, g_port[7].g_portn.u_port.skid1[12]$_DFFE_PP_/QN -> g_port[7].g_portn.u_port.skid_write[1]$_DFFE_PP_/SI, 0 failing endpoints
    LAYOUT GATE PASS

The routed netlist is equivalent to the synthesized one (``make b0-equivalence-layout B0_POWER=1``, exit 0), and ``make b0-checks B0_POWER=1`` passed: scan shift on 36 chains in 1,140 cycles, known control outputs after reset on the RTL and the synthesized netlist, SLVT 3.06% synthesized and 8.10% routed, and the four bad cases failed.

.. list-table::
   :header-rows: 1

   * - Power by class (mW)
     - b0-power-2
     - b0-power-4
   * - Macros, clock pins
     - 26.3
     - 26.3
   * - Macros, rest of Liberty
     - 3.5
     - 3.5
   * - Macros, the specification's fixed figure
     - 80.0
     - 80.0
   * - Flip-flops
     - 30.1
     - 30.1
   * - Clock tree
     - 14.8
     - 14.8
   * - Clock gates
     - 0.1
     - 0.1
   * - Hold buffers
     - 1.6
     - 1.1
   * - Other repair buffers
     - 7.6
     - 7.5
   * - Logic
     - 7.3
     - 7.2
   * - Total
     - 171.4
     - 170.7

The 10,113 fewer hold buffers save 0.5 mW, and the total falls by 0.7 mW. Hold buffers were under 1% of the power before, so the gain is mostly in area and placed cells.

With the setting unset the flow at 5d32a56 rebuilds A0 (``make layout-final``) and the released B0 (``make b0-layout``) byte for byte against their release builds:

.. list-table::
   :header-rows: 1

   * - File
     - A0 (sha256)
     - B0 (sha256)
   * - ``6_final.v``
     - ``b390ea5b6f77f0be``
     - ``4aac74703aa894ff``
   * - ``6_final.def``
     - ``153d9cf57d0926f6``
     - ``197856f71c7bbcd1``

Not run
-------

- Sign-off's slack, clocks and shift-mode timing, and its drop check. Setup and hold on the moved ``SI`` links rest on the layout gate, which times the flow's own constraints.
- The 2,869 hold buffers that are left on chain links sit at the 3,030 changes of leaf. An order of the leaves by their clock arrival, so that each leaf change goes from a later leaf to an earlier one, was not tried.
- The hand-off views of the power build.
