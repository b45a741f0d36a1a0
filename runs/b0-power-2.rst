b0-power-2: the power build with registered gate enables
=========================================================

This is the power build as the review left it (doc/design_review.rst, P1 to P6): the miss tables' and subentry stores' clock gates take registers set a cycle ahead, the data SRAMs' gates take their own enables, and the tag SRAMs are not gated (eco/power/b0_macro_clocks.patch at 2017e8b, 32 gates).
It was laid out from A0's floorplan with ``make b0-layout B0_POWER=1`` at 44f1a62, with the flow of b0-power-1 (each gate joined to the register tree in its macro's place, sized to ``ICGx5_ASAP7_75t_L`` and placed at the macro's pin).
Nothing in the flow changed between the two runs, so the differences come from the RTL.

Results
-------

Setup and hold are the layout gate's, one corner a session. Skew comes from ``make layout-skew`` on the extracted wires. Power and drop come from ``signoff run signoff/scb_slice_b0.toml -D b0=build/b0-power --only power,ir -j 2``, which ended ``SIGNOFF PARTIAL`` with both checks passed, and scripts/power_breakdown split its table.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (b0-route-5, b0-signoff-1)
     - b0-power-1
     - b0-power-2
   * - Synthesized cells
     - 109,910
     - 109,495
     - 109,539
   * - Placed cells, taps and fill left out
     - 165,274
     - 166,197
     - 155,483
   * - Hold buffers
     - 35,027
     - 37,206
     - 26,491
   * - Other repair buffers
     - 19,123
     - not read
     - 17,513
   * - Clock buffers
     - 2,016
     - 2,073
     - 2,074
   * - Clock gates
     - 47
     - 82
     - 78
   * - Setup at SS, layout gate (ps)
     - +9.8
     - +7.4
     - +14.9
   * - Hold at FF, layout gate (ps)
     - +17.6
     - +17.5
     - +17.8
   * - Core clock skew, SS / FF (ps)
     - 41.0 / 31.4
     - 57.2 / 43.3
     - 35.6 / 31.1
   * - Port registers from their mean, SS / FF (ps)
     - -16.1 / -14.9
     - +21.2 / +14.6
     - -16.1 / +11.5
   * - Global route overflow, last pass
     - 2 tracks
     - 1 track
     - 5 tracks on 5 gcell edges
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization after routing
     - 59%
     - 59%
     - 59% (48,388 um2)
   * - Power at the workload (mW)
     - 262.2
     - 169.3
     - 171.4
   * - Static drop, VDD / VSS
     - 2.41% / 2.99%
     - 1.25% / 1.46%
     - 1.32% / 1.43%

.. list-table::
   :header-rows: 1

   * - Power by class (mW)
     - B0
     - b0-power-2
   * - Macros, clock pins
     - 116.2
     - 26.3
   * - Macros, rest of Liberty
     - 3.5
     - 3.5
   * - Macros, the specification's fixed figure
     - 80.0
     - 80.0
   * - Flip-flops
     - 30.0
     - 30.1
   * - Clock tree
     - 15.5
     - 14.8
   * - Clock gates
     - 0.0
     - 0.1
   * - Hold buffers
     - 1.9
     - 1.6
   * - Other repair buffers
     - 8.0
     - 7.6
   * - Logic
     - 7.1
     - 7.3
   * - Total
     - 262.2
     - 171.4

The tags' clock pins keep their 12.9 mW, the data SRAMs' fall from 25.8 to 11.7 mW and the register files' from 77.4 to 1.7 mW.
Leaving the tags ungated costs 2.1 mW against b0-power-1, close to the plan's 1.3 mW for the tags and 0.9 mW for the wider read gates.
The total is 35% under B0's 262.2 mW and 65 mW under the 236 mW aim of release 1.1.

The layout gate read::

    router violations 0
    setup: worst slack 14.9 ps, req_valid[13] -> g_port[13].g_portn.u_port.ready_q$_SDFF_PP0_/D, 0 failing endpoints
    hold: worst slack 17.8 ps, g_bank[1].u_bank.s2_key[0]$_DFF_P_/QN -> g_bank[1].u_bank.s2_key[1]$_DFF_P_/SI, 0 failing endpoints
    LAYOUT GATE PASS

The routed netlist is equivalent to the synthesized one (``make b0-equivalence-layout B0_POWER=1``), and ``make b0-checks B0_POWER=1`` passed: scan shift on 36 chains in 1,140 cycles, known control outputs after reset on the RTL and the synthesized netlist, SLVT 3.06% synthesized and 7.03% routed, and the four bad cases failed.
The skew check passed, with the data SRAM clock pins -26.6 to -6.2 ps from the core clock's mean and the tags' -0.8 to +26.9 ps at SS.

The registered enables also took 8,500 hold buffers away against B0, for reasons that this run does not show. The hold repair after the tree inserted them, and the tree differs between the two netlists.

Each macro
----------

Clock-pin power and each macro's total with the specification's fixed figure, in mW, from the two power checks (scripts/power_breakdown).

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pins, B0
     - Clock pins, b0-power-2
     - Total, B0
     - Total, b0-power-2
   * - ``g_bank[0].u_bank.u_data_high.u_ram``
     - 3.23
     - 1.47
     - 9.42
     - 7.67
   * - ``g_bank[0].u_bank.u_data_low.u_ram``
     - 3.23
     - 1.44
     - 9.40
     - 7.62
   * - ``g_bank[0].u_bank.u_mshr.u_table0.u_rf``
     - 6.45
     - 0.18
     - 8.58
     - 2.31
   * - ``g_bank[0].u_bank.u_mshr.u_table1.u_rf``
     - 6.45
     - 0.18
     - 8.58
     - 2.31
   * - ``g_bank[0].u_bank.u_subentry.u_store.u_rf``
     - 6.45
     - 0.07
     - 8.58
     - 2.20
   * - ``g_bank[0].u_bank.u_tag.u_ram``
     - 3.23
     - 3.23
     - 5.36
     - 5.36
   * - ``g_bank[1].u_bank.u_data_high.u_ram``
     - 3.23
     - 1.47
     - 9.42
     - 7.66
   * - ``g_bank[1].u_bank.u_data_low.u_ram``
     - 3.23
     - 1.45
     - 9.40
     - 7.62
   * - ``g_bank[1].u_bank.u_mshr.u_table0.u_rf``
     - 6.45
     - 0.18
     - 8.58
     - 2.31
   * - ``g_bank[1].u_bank.u_mshr.u_table1.u_rf``
     - 6.45
     - 0.18
     - 8.58
     - 2.31
   * - ``g_bank[1].u_bank.u_subentry.u_store.u_rf``
     - 6.45
     - 0.07
     - 8.58
     - 2.20
   * - ``g_bank[1].u_bank.u_tag.u_ram``
     - 3.23
     - 3.23
     - 5.36
     - 5.36
   * - ``g_bank[2].u_bank.u_data_high.u_ram``
     - 3.23
     - 1.44
     - 9.42
     - 7.63
   * - ``g_bank[2].u_bank.u_data_low.u_ram``
     - 3.23
     - 1.48
     - 9.40
     - 7.65
   * - ``g_bank[2].u_bank.u_mshr.u_table0.u_rf``
     - 6.45
     - 0.19
     - 8.58
     - 2.32
   * - ``g_bank[2].u_bank.u_mshr.u_table1.u_rf``
     - 6.45
     - 0.19
     - 8.58
     - 2.32
   * - ``g_bank[2].u_bank.u_subentry.u_store.u_rf``
     - 6.45
     - 0.07
     - 8.58
     - 2.20
   * - ``g_bank[2].u_bank.u_tag.u_ram``
     - 3.23
     - 3.23
     - 5.36
     - 5.36
   * - ``g_bank[3].u_bank.u_data_high.u_ram``
     - 3.23
     - 1.54
     - 9.42
     - 7.73
   * - ``g_bank[3].u_bank.u_data_low.u_ram``
     - 3.23
     - 1.38
     - 9.40
     - 7.55
   * - ``g_bank[3].u_bank.u_mshr.u_table0.u_rf``
     - 6.45
     - 0.17
     - 8.58
     - 2.30
   * - ``g_bank[3].u_bank.u_mshr.u_table1.u_rf``
     - 6.45
     - 0.17
     - 8.58
     - 2.30
   * - ``g_bank[3].u_bank.u_subentry.u_store.u_rf``
     - 6.45
     - 0.07
     - 8.58
     - 2.20
   * - ``g_bank[3].u_bank.u_tag.u_ram``
     - 3.23
     - 3.23
     - 5.36
     - 5.36

Not run
-------

- Sign-off's slack, clocks and the rest of a whole run, so the clock-gating checks of the 32 gates and the shift mode rest on the layout gate, which times them in the flow's timer.
- The hand-off views of the power build.
