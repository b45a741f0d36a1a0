ci-1: first pass of the CI script at full size
==============================================

We ran ``.ci/run`` in a fresh clone of commit 0399776 with ``CI=true``, no standard input and an empty ``HOME``.
The committed ``design.json`` lists 16 RTL files and synthesis stops on the three that it leaves out (``scb_async_fifo``, ``scb_fifo``, ``scb_rr_arb``), so the clone's copy was given them for this run only.
The testbench files had not landed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - Packages
     - passed
     - 5
   * - Sign-off lock, design and bench
     - failed: ``tb/scb_tb.sv``, ``tb/scb_ref.sv`` and ``doc/plan.rst`` missing
     - 12
   * - Synthesis
     - passed: 107,855 cells, core_clk -27 ps and fabric_clk -103 ps by the estimate
     - 27
   * - Layout to placement
     - passed: 46,015 um2 at 56%, placed WNS -232 ps, TNS -901 ns
     - 225
   * - Early check on the placed DEF
     - passed: sdc, constrained, exceptions and taps, 125,310 endpoints timed
     - 608
   * - Equivalence of the synthesized netlist
     - passed
     - 55
   * - Floorplan check
     - passed, and its seven broken DEFs were caught
     - 137

The script closed with ``6 passed, 1 failed`` and exit 1.
It took 18 minutes, of which the early check took 10. Routing is not in the flow yet, so the equivalence step proved the synthesized netlist and not a routed one.
