b0-route-5: B0 with a crossing reset that starts from known values
=================================================================

The fifth B0 layout takes the RTL of a9ceb8c, built in the working tree with ``make b0-layout``; the flow and its settings are those of b0-route-4.

Why
---

The own checks had not been run on B0 before. ``make b0-checks`` on b0-route-4's RTL (1db9a75) failed the four-state simulation of the synthesized netlist::

    axi_arvalid  720 samples unknown, first at 27.522 ns, after release
    axi_rready   720 samples unknown, first at 27.522 ns, after release
    resp_valid   706 samples unknown, first at 34.000 ns, after release
    XPROP FAIL 3 of 7 control outputs unknown, 763 samples

The crossing reset fix of b0-route-4 lets a request rise only when the acknowledge of the last request is low. The acknowledge comes through synchronizers without a reset, and the request and the acknowledge feed each other around the loop, so in a four-state simulation both stayed unknown after a reset at power-up. The RTL simulation passed, because it takes an unknown condition of an ``if`` as false.

A first try echoed each request through a register that its side's reset clears. It passed the four-state check but added a cycle to each acknowledge, and ``make b0-lockstep`` then differed from A0 at the end of the first reset (11 outputs differed); it was not kept.

The change kept (eco/b0_reset.patch): while the other side's wanted bit is seen high, its end enters reset anyway, and the request follows the wanted bit whatever the acknowledge, as in A0. Wanted bits are known from the first edges of a reset, so the handshake starts from known values when both sides are reset at power-up. A reset that the other side does not share still waits for the old acknowledge to fall.

Function and logic
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make b0-checks``
     - SCAN PASS 36 chains, 1,139 cycles; XPROP PASS on the RTL and the synthesized netlist, 7 control outputs known in 763 samples; SLVT 5.28% synthesized, 6.58% routed; the four bad cases failed as they must
   * - ``make b0-unit-case TEST=reset_pairs``
     - PASS
   * - ``make b0-unit-bench``
     - PASS, tb_axi_rd all and tb_async_fifo at seeds 1 to 20
   * - ``make b0-bench``
     - all 12 runs pass; held stall cycles 10,143 with the stash, 81,873 without
   * - ``make b0-lockstep``
     - PASS, 4,684 cycles, 0 outputs differed
   * - ``make b0-equivalence``, ``make b0-equivalence-layout``
     - equivalent
   * - Synthesized cells
     - 109,910 (109,820 on b0-route-4; ceiling 110,000). Synthesis estimates the core clock met with 31 ps to spare.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-route-4
     - b0-route-5
   * - Setup at SS, flow's gate, one corner (ps)
     - +10.0
     - +9.8
   * - Hold at FF, flow's gate (ps)
     - +15.8
     - +17.6
   * - Core clock skew, SS / FF (ps)
     - 50.3 / 34.6
     - 41.0 / 31.4
   * - Port registers from their mean, SS / FF (ps)
     - -13.6 / +13.7
     - -16.1 / -14.9
   * - Global route overflow, last pass
     - 0
     - 2 tracks on 2 gcell edges
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59% (48,997 um2)
     - 59% (48,990 um2)

``make b0-compare`` read 27 items from both final layouts (die, core rows, pin count, and each of the 24 macros' master, origin and orientation), and none differs.

The routed layout is in b0-layout-route.png and its global route congestion in b0-congestion-route.png, both drawn by ``make layout-images LAYOUT_WORK=build/b0/layout``.
The hand-off views were built again (``make b0-handoff``); the abstract is unchanged, and the constraints (a new reference pin for the port delays) and both Liberty views are committed anew in views/b0.

Sign-off of this layout is the whole run of ``make b0-signoff`` from a clean checkout (runs/b0-signoff-1.rst).
