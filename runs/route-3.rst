route-3 to route-6: the netlist with the RTL timing fixes
=========================================================

A new netlist landed in ``build/synth`` after route-2, synthesized from the RTL of 6b9596a or later: 106,459 cells and 30,210 flops, with the bank request valid taken straight from a register and the first fill beat kept twice, one copy for each half.
The outline came out at 599.400 x 137.970 um, and the bump model that it gives is the same as before.
We ran the whole flow on it four times, on eight threads, each from the floorplan or the tree on and five to seven minutes long.
Each run changed what the one before had shown to be wrong.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Branches at the tree, SS (ps)
     - Core skew SS / FF (ps)
     - Port registers from the mean, SS (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Standard cells
   * - route-3
     - new netlist, hold margin 15 ps
     - 719 to 791
     - 86.2 / 61.6
     - -58.3
     - -66.4 / -2,211
     - -0.3
     - 166,500
   * - route-4
     - several delay buffers a round
     - 776 to 793
     - 47.6 / 34.7
     - -8.7
     - -100.8 / -2,126
     - -6.3
     - 166,873
   * - route-5
     - clock gates copied by region
     - 663 to 683
     - 65.0 / 46.5
     - +38.8
     - -45.1 / -530
     - -6.7
     - 158,371
   * - route-6
     - balance tolerance 4 ps
     - 671 to 687
     - 50.4 / 38.8
     - +28.2
     - -88.5 / -1,305
     - -2.6
     - 158,908

Slacks are those of the final report, with both corners in one session and extracted wires.
Every run routed with no router violation, and global routing left 5 to 18 tracks of overflow on the edges that route-1 describes.

Cause and fix
-------------

The balancing of route-2 added one delay buffer to each early branch a round, for at most 12 rounds.
On the new netlist one gated branch came 190 ps after the taps, the rounds ran out, and the branches stayed 72 ps apart (route-3).
A round now adds one buffer for every 20 ps that is still missing, which converged in route-4, but at a latency of 790 ps at SS.

That latency came from one clock gate of the AXI unit (``u_first_icg``), which now clocks both copies of the first beat: 512 registers from x = 44 to 556 um.
Its tree spanned the length of the slice, and every other branch was delayed to match it.
``clock_trunk.tcl`` now copies a clock gate into every further region that holds 32 or more of its registers, with the same inputs, and places the copy among them.
Thirteen copies were made, the latency fell by 110 ps, and 6,500 fewer hold buffers were needed (route-5).

In route-5 the branches were still 21 ps apart at the tree, which grew to 65 ps at the slow corner once the wires were extracted.
Route-6 balances to within 4 ps in place of 8. The branches then lay 16 ps apart, and the check passed at both corners::

    stage 6_final, corner slow, wires extracted (6_final.spef)
    core_clk   registers  27483  latency  554.0 to  604.5 ps  mean  576.2  skew  50.4 ps
    core_clk   port registers  3428  latency  563.0 to  604.4 ps  spread  41.4  farthest from the mean +28.2 ps
    CLOCK SKEW PASS

The delay buffers step by about 12 ps, so a tighter tolerance would overshoot as often as it gains.

What still fails
----------------

In route-6 the setup misses are these, by endpoint:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``core_rst_n``
     - ``req_ready``
     - 13
     - -88.5
   * - ``core_rst_n``
     - ``resp_valid``
     - 14
     - -80.3
   * - ``u_mshr.issued1``
     - ``u_table0.u_rf/raddr_in``
     - 1
     - -64.3
   * - ``u_mshr.issued0``, ``issued1``
     - ``u_mshr.bypass0``, ``bypass1``
     - 5
     - -19.6
   * - ``walk_valid``, ``channel_valid``
     - ``s2_index0``
     - 2
     - -1.0

The bank hash path, at -24 ps on the old netlist, is now within 1 ps.
The reset paths to the port outputs vary from run to run between -45 and -100 ps, and need the RTL or their budget.
The read address of the miss tables misses because the register files now sit 3 to 38 ps before the register mean: a macro that is late moves its clock up a whole level, and one level is 25 to 35 ps.

The hold misses (7 endpoints, -2.6 ps) are input port paths to the port registers, as in route-2, although the flow now repairs hold to 15 ps.

The routed layout of route-6 and the congestion of its global route:

.. image:: layout-route.png

.. image:: congestion-route.png

Not checked
-----------

- The sign-off slack of route-6 is given in ``runs/README.rst``. The other sign-off checks were run on route-2 only.
- Timing of the copied clock gates against their originals was not checked by the equivalence check, which has not been run on a routed netlist.
