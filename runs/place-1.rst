place-1: first full placement
=============================

We ran ``make layout-place layout-report layout-check`` on the synth-1 netlist (``build/synth/scb_slice.v``, 108,527 cells, 29,008 flops) with four threads.
Floorplan, scan swap, stitching and placement took 4 minutes.
A second run of the same netlist gave the same placement and the same slacks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 599.670 x 138.240 um (4.34:1), die 603.990 x 142.560 um
   * - Utilization, floorplan and placed
     - 53.0% and 55.6%
   * - AXI gap
     - 130.79 um
   * - Scan chains
     - 32 on ``core_clk`` of 821 or 822 flops, 4 on ``fabric_clk`` of 678 or 679
   * - Buffers added by timing-driven placement
     - 1,728 um2 (+9.3% of cell area), 23,811 cells
   * - Buffers added by ``repair_design``
     - 511, and 481 cells resized
   * - Global route, total overflow
     - 164 (M4 85, M6 57, M2 22), usage M4 41.7%, M6 40.9%
   * - Tightest global-route tile
     - 103% at (246, 113) um, in the band just east of pair 0/1
   * - ``core_clk`` at the slow corner
     - WNS -249.0 ps, TNS -1,309.7 ns, 20,475 failing endpoints
   * - ``fabric_clk`` at the slow corner
     - WNS +35.5 ps
   * - Floorplan check
     - 6 passed, and all 7 broken DEFs caught
   * - ``check_power_grid`` on the placed design
     - all shapes of VDD and of VSS connected

Clocks are ideal at this stage, so hold is not timed.

Worst paths
-----------

The twenty worst paths at the slow corner fall in two groups.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Paths
     - From
     - To
   * - -249.0 to -212.9
     - 10
     - ``g_bank[3].u_bank.s2_request``
     - ``g_bank[3].u_bank.s2_index0[4:0]``, ``s2_index1[4:0]``
   * - -184.5 to -180.0
     - 10
     - ``scan_en``
     - ``SE`` of ``g_bank[0].u_bank.lane_data_q``, ``line_data`` and ``u_axi_rd.g_queue[0].data_q``

By unit, the worst failing endpoints of ``core_clk`` are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst (ps)
     - Failing endpoints
   * - ``g_bank[3]``
     - -249.0
     - 2,071
   * - ``g_bank[0]``
     - -176.2
     - 1,897
   * - ``u_axi_rd``
     - -172.2
     - 2,430
   * - ``g_bank[2]``
     - -167.7
     - 2,000
   * - ``u_resp_xbar``
     - -141.1
     - 5,787
   * - ``u_req_xbar``
     - -126.4
     - 2,170
   * - ``g_port``
     - -115.6
     - 2,152
   * - ``g_bank[1]``
     - -113.6
     - 1,410
   * - ``u_cfg``
     - -101.1
     - 545

The hash-index path is 26 cells deep, from ``s2_request`` through the table index logic to ``s2_index1[3]``, with the placer's buffers already in it.
It needs fewer logic levels in the RTL or in synthesis.

The ``scan_en`` paths come from the constraints.
``scan_en`` has a 330 ps input delay on both clocks, so its path from the ``fabric_clk`` edge to core flops falls under the 800 ps bound between the clocks.
Repair built a tree of 10,131 buffers and inverters, 28 levels deep, to reach the 29,041 ``SE`` pins across 600 um within what is left, and still misses by 185 ps.
Its 330 ps budget on ``core_clk`` fails too, at every ``SE`` pin that the tree reaches late, and these endpoints are most of the 20,475.
Functional sign-off holds ``scan_en`` at 0, and shift runs at 10 ns, so neither bound is needed for sign-off.

To size the effect we placed the same netlist with one line added to a copy of the constraints, ``set_false_path -setup -from [get_ports scan_en]``, which keeps hold on the shift paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - As constrained
     - No setup bound on ``scan_en``
   * - ``core_clk`` WNS (ps)
     - -249.0
     - -146.9
   * - ``core_clk`` TNS (ns)
     - -1,309.7
     - -13.9
   * - ``core_clk`` failing endpoints
     - 20,475
     - 257
   * - ``fabric_clk`` WNS (ps)
     - +35.5
     - +2.9
   * - Buffers in the ``scan_en`` tree
     - 10,131
     - 1,898
   * - Area added by timing-driven placement
     - 1,728 um2 (+9.3%)
     - 1,064 um2 (+5.7%)
   * - Global route overflow
     - 164
     - 237

The flow constraints should drop the setup bound on ``scan_en``.
What remains fails in the banks (-104 to -147 ps), on the AXI side (-130 ps) and at the engine outputs ``req_ready`` and ``resp_valid`` (-99 and -112 ps).

Outline
-------

The first floorplan of this netlist kept the core at 124.2 um, the SRAM height plus the least band, and took the width from the area.
That gave 667.44 x 124.20 um (5.4:1), because the cells at scan area are 18,391 um2 against the 10,000 um2 of the plan.
The outline now keeps 4.35:1 and lets the band above the SRAMs grow, which gave 599.67 x 138.24 um at the same 53% utilization.

Pair placement
--------------

The first full run placed each bank pair centred under its half of the north pins, with 26.5 um of rows between each pair and its core edge.
The picture showed those rows and the band above them nearly empty, because the logic gathers towards the middle.
We moved the pairs flush with the core edges, which hands the space to the AXI gap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pairs centred
     - Pairs flush
   * - AXI gap (um)
     - 77.76
     - 130.79
   * - ``core_clk`` WNS (ps)
     - -344.8
     - -249.0
   * - ``core_clk`` TNS (ns)
     - -1,851.1
     - -1,309.7
   * - ``core_clk`` failing endpoints
     - 27,647
     - 20,475
   * - ``fabric_clk`` WNS (ps)
     - -41.3
     - +35.5
   * - Buffers from ``repair_design``
     - 3,730
     - 511
   * - Global route overflow
     - 109
     - 164

Early sign-off
--------------

``make early`` runs ``signoff run signoff/scb_slice.toml --early`` on the placed DEF.
It ended ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, constrained and sdc passed, in 9 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 36 s
    PASS  exceptions   3 of 3 items passed, 502 s
    PASS  constrained  19 of 19 items passed, 503 s
    PASS  sdc          21 of 21 items passed, 507 s
    figures: timed_endpoints=1.2531e+05 exceptions=12 excepted_endpoints=10176 max_delays_ns=0.8

Not checked
-----------

- Hold, the clock tree, routing and drop are later stages. No drop was estimated here, and the bump model in ``signoff/scb_slice.power.toml`` is untried.
- No placement blockage was needed beyond the 2 um halos, because every gap beside a macro holds rows of 14 um or more.
- The timing-driven placement's buffer budget was left at the router's default. The ``scan_en`` tree holds 10,131 of its 23,811 cells.
- Placed timing rests on the macros' typical-only views, derated by 10% in the constraints, so it is an estimate.

.. image:: layout-place.png
