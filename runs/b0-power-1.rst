b0-power-1: B0's power build laid out with its macro clock gates
================================================================

The power build is B0 with eco/power/b0_macro_clocks.patch (RTL of d15521f), in which each of the 36 macro clock ports is clocked through a clock gate of its own.
It was laid out from A0's floorplan with ``make b0-layout B0_POWER=1`` and the flow at 8a46410, and compared with the released B0 (b0-route-5, judged in b0-signoff-1).
This is the first form of the patch, in which each gate took its port's own enable and the tag was gated too. The patch now takes registered enables and leaves the tag ungated (2017e8b, doc/design_review.rst, P2), and that form is laid out in b0-power-2.

Cause
-----

The flow took every macro clock pin off its net before the tree and joined it after the tree to a buffer above the nearest ungated register leaf of the net's clock.
In the power build every macro pin hangs on a gated net, whose clock the flow traces only as far as "gated", so the pins would have been hung on the tree of some other gate's registers and the 36 gates bypassed.
A gate's ``ICGx1_ASAP7_75t_R`` also takes 181 ps at SS into a 25 fF macro pin, against 54 ps for the ``BUFx4f`` that clocks an ungated macro.

Fix
---

With ``SCB_MACRO_GATES=1``, which ``B0_POWER=1`` passes to the layout, a macro clock pin that a gate drives alone stays on its gated net (d342614).
The gate's clock input is taken off the tree instead and joined after the tree as the macro would have been, with the same leaf, level and move-up rule, each gate with a ``BUFx4f`` of its own.
The gate becomes an ``ICGx5_ASAP7_75t_L`` (53 ps at SS, 29 ps at FF into 25 fF) and is placed at the macro's clock pin, and legalization left every gate within 5.2 um of its pin.

::

    [INFO FLW-0937] Took 36 macro clock gates off their clock nets, as ICGx5_ASAP7_75t_L beside their macros' pins.
    [INFO FLW-0940] Joined 0 macros and 36 macro clock gates to the register tree.
    [INFO FLW-0944] Macro clocks -22.1 to -1.0 ps from the mean register branch at the slow corner.
    [INFO FLW-0945] Macro clock gates -76.3 to -55.0 ps from the mean register branch at the slow corner.

The first layout passed the layout gate, but the equivalence check rejected its routed netlist, because a net (``net20039``) had no driver.

The reset spine had taken out a repeater between the gate of ``req_ready[10]`` and its port, and that repeater also drove an AND2 inside.
The spine now keeps such a repeater for its logic and lets a copy of the gate drive the port (8a46410), which made 16 of the 32 port gates copies instead of 15.
Where no repeater on the way has other loads nothing changes, and A0 and B0 rebuild as before (below).

Results
-------

Figures of the final layout come from the flow at 8a46410, those of B0 from the released build.
Setup and hold are the layout gate's, which times one corner at a time. Skew and macro offsets come from ``make layout-skew`` on the extracted wires, and offsets count from the mean register latency.
The gates' offsets and the slacks at the data SRAM inputs and the gate enables were read with the router's timer on the final database and its extracted wires, one corner at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (b0-route-5)
     - Power build (8a46410)
   * - Placed cells
     - 165,274
     - 166,197
   * - Hold buffers in the final netlist (inserted after the tree, at global route, in the ECO)
     - 35,027 (20,953, 5,141, 9,001)
     - 37,206 (23,872, 5,203, 8,346)
   * - Hold buffers in chains that end at a data SRAM input (2,128 pins)
     - 837
     - 1,190
   * - Clock buffers (tree, trunk, balance, macro)
     - 2,016 (1,622, 22, 348, 24)
     - 2,073 (1,637, 22, 378, 36)
   * - Clock gates (RTL, copies by region, macro gates)
     - 47 (34, 13, none)
     - 82 (34, 12, 36)
   * - Setup at SS, layout gate (ps)
     - +9.8
     - +7.4
   * - Hold at FF, layout gate (ps)
     - +17.6
     - +17.5
   * - Core clock skew, SS / FF (ps)
     - 41.0 / 31.4
     - 57.2 / 43.3
   * - Port registers from their mean, SS / FF (ps)
     - -16.1 / -14.9
     - +21.2 / +14.6
   * - Data SRAM clocks from the mean, SS (ps)
     - -47.0 to -17.4
     - -27.9 to -1.5
   * - Other macro clocks from the mean, SS (ps)
     - -9.4 to +25.5
     - -22.8 to +0.1
   * - Macro gates' clock inputs from the mean, SS / FF (ps)
     - 
     - -79.1 to -50.4 / -43.0 to -21.2
   * - Least hold slack at a data SRAM input, FF (ps)
     - 19.1
     - 19.3
   * - Least setup slack at a macro gate's enable, SS (ps)
     - 
     - 67.7 (a miss table's write gate)
   * - Global route overflow, last pass
     - 2 tracks on 2 gcell edges
     - 1 track on 1 gcell edge
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59% (48,990 um2)
     - 59% (49,137 um2)

The layout gate read::

    router violations 0
    setup: worst slack 7.4 ps, g_bank[2].u_bank.u_mshr.issued0[28]$_SDFFE_PP0P_/QN -> g_bank[2].u_bank.u_mshr.bypass0$_SDFF_PP0_/D, 0 failing endpoints
    hold: worst slack 17.5 ps, g_port[2].g_portn.u_port.skid1[22]$_DFFE_PP_/QN -> g_port[2].g_portn.u_port.skid0[12]$_DFFE_PP_/SI, 0 failing endpoints
    LAYOUT GATE PASS

The routed netlist is equivalent to the synthesized one (``make b0-equivalence-layout B0_POWER=1`` passed).
``make b0-checks B0_POWER=1`` passed: scan shift on 36 chains in 1,139 cycles, known control outputs after reset on the RTL and the synthesized netlist, SLVT 3.45% synthesized and 6.12% routed, and the four bad cases failed.

A gated macro pin is clocked through a ``BUFx4f`` that drives 2 fF (25 ps at SS) and the gate, about 24 ps later than an ungated pin on the same level.
The register files come out a little earlier than in B0, since no buffer drives both of their pins, and the data SRAMs lose most of the early clock that protects their inputs' hold, which shows in their 353 further hold buffers.
The core skew grew to 57.2 ps, within the 60 ps limit. Its latest registers (``g_bank[1].u_bank.u_subentry``, +25 ps) hang on a subtree of bank 1's tap, one of whose nets also carries seven of the gates' buffers.
With a register file's two gates on one buffer that net carried four and the skew was 58.5 ps (trials below), so we put most of it down to the tree builder's result for this netlist.

Power and drop at sign-off
--------------------------

``signoff run signoff/scb_slice_b0.toml -D b0=build/b0-power --only power,ir --out build/so-power -j 2`` on this layout took 22 minutes and ended ``SIGNOFF PARTIAL`` with both checks passed.

::

    total      169.3 mW on the run test=workload, mode func, corner TT
    drop/VDD   1.2539 % (at most 3), 8.78 mV at g_bank[0].u_bank.u_tag.u_ram (101.02, 74.64)
    drop/VSS   1.4607 % (at most 3), 10.2 mV at clock_balance_0 (211.14, 105.3)

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - B0
     - Power build
     - Change
   * - Total
     - 262.2
     - 169.3
     - -92.9
   * - Macro
     - 199.7
     - 107.6
     - -92.1
   * - Internal
     - 155.3
     - 63.0
     - -92.3
   * - Switching
     - 23.7
     - 23.0
     - -0.7
   * - Leakage
     - 3.2
     - 3.2
     - 0
   * - Clock
     - 15.6
     - 15.1
     - -0.5
   * - Sequential
     - 30.0
     - 30.0
     - 0
   * - Combinational
     - 17.0
     - 16.6
     - -0.4
   * - Worst drop, VDD / VSS
     - 2.99%
     - 1.25% / 1.46%
     - 

The saving is close to the 90.4 mW that the clock-pin energy of the idle ports predicts for the hit stream, and the classes of the standard cells changed by under 1 mW each with the 36 gates and their buffers added.
The drop halves, with its worst point on VDD at a tag SRAM, which is clocked in every cycle of the hit stream, because the register files that set the grid's current density are now clocked only when accessed.

Trials not kept
---------------

The trials started from the same placement and changed only the joins after the tree and, in the last, the routed repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed cells
     - Hold buffers (data SRAM inputs)
     - Layout gate, SS / FF (ps)
     - Core skew, SS (ps)
   * - Kept: gates on the macros' level, a buffer each
     - 166,197
     - 37,206 (1,190)
     - +7.4 / +17.5
     - 57.2
   * - Data SRAM gates one level higher, a buffer each
     - 159,636
     - 30,355 (547)
     - +11.3 / +15.2
     - 63.2, over the 60 ps limit
   * - As above, with a register file's two gates on one buffer
     - 158,554
     - 29,460 (485)
     - -1.2 (4 input port endpoints) / +17.2
     - 58.5
   * - As above, routed repair aiming 18 ps above the setup limit instead of 13
     - 158,606
     - 29,512 (494)
     - +2.6 / +17.6
     - 58.5

A level higher put the data SRAMs at -80 to -52 ps of the mean at SS, with 50 ps of setup left at their inputs, and removed about 6,800 hold buffers across the slice, far more than those in front of the SRAMs.
We kept the first layout, because the others broke the skew limit or held setup by 2.6 ps at most, where sign-off read B0 3.1 ps below the gate.
The last trial is the one to take further, once the input port paths have margin of their own.

Rebuilds
--------

A0 was rebuilt with ``make layout-final`` after the script changes, and B0 with ``make b0-layout`` at the end. Both equal the released builds byte for byte (sha256).

.. list-table::
   :header-rows: 1

   * - File
     - sha256, rebuilt and released
   * - A0 6_final.v
     - b390ea5b6f77f0be3ca978ed61633266b49a38d3d07363f2523b0031534a9d04
   * - A0 6_final.def
     - 153d9cf57d0926f68ce49b33fd29b02e9d7204ada3f612f07ca7076a50253d65
   * - B0 6_final.v
     - 4aac74703aa894ff67141d32d3f6b58e32d8d9f361dac6725a656ced02e23adf
   * - B0 6_final.def
     - 197856f71c7bbcd132288fcb6739492650b13116abe27fb0aea22122ad7356fe

Sign-off's timing
-----------------

``signoff run signoff/scb_slice_b0.toml -D b0=build/b0-power --only slack,clocks --out build/so-timing -j 2`` judged the same layout::

    PASS  slack        36 of 36 items passed, 1309 s

Its reports give +10.2 ps of setup at SS (``u_req_xbar`` quadrant register to ``g_bank[3].u_bank.s2_index0[4]``) and +16.3 ps of hold at FF, against +6.7 ps and +16.2 ps for B0.
The next hold path, +17.3 ps, ends at a data SRAM input (``g_bank[0].u_bank.u_data_low.u_ram``). Paths through the macros are estimates, since their views are typical only.

Not checked
-----------

- Sign-off's clocks check, started with the slack check, did not finish. Its audit at SS ran on one thread for 43 minutes and the run was stopped for lack of time, so no verdict exists for it, and the clock-gating checks of the 36 gates stand on the flow's timer and the slack check alone.
- The whole sign-off run and the hand-off views (``make b0-handoff B0_POWER=1``) were not run on the power build. ``make layout-skew`` passed on the final layout.
- CI does not build the power build.
