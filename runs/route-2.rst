route-2: routed slice and hand-off
==================================

We ran ``make -o build/synth/scb_slice.v layout-final handoff`` on the same netlist as route-1 (107,729 cells from synthesis), from the floorplan on, after the two fixes that route-1 called for:

- the small macros of a column either abut or stand a whole M4 track apart, which clears the spacing violations between the subentry store and the miss table above it
- a macro that is clocked later than the registers moves its clock buffer up the tree, which brought the register files from 52 to 71 ps late down to between -32 and +13 ps at SS

The whole flow took 8 minutes 50 seconds on eight threads, of which the clock tree took 3 minutes and detailed routing one.
A repeat of route-1's run gave the same routed database, bit for bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Global route overflow (tracks)
     - 3
     - 23
   * - Router violations
     - 4
     - 0
   * - Setup WNS / TNS, both corners in one session (ps)
     - -20.1 / -274
     - -24.7 / -278
   * - Hold WNS, both corners in one session (ps)
     - +5.0
     - +4.2
   * - Core skew SS / FF, extracted (ps)
     - 32.1 / 19.7
     - 36.0 / 30.7
   * - Port registers, farthest from the mean SS / FF (ps)
     - +10.9 / +7.5
     - +17.6 / +12.4
   * - ``fabric_clk`` skew SS / FF (ps)
     - 18.4 / 13.6
     - 18.1 / 15.2
   * - Standard cells
     - 156,762
     - 155,065 (21,975 um2)
   * - Utilization, cells and macros over the core
     - 57.5%
     - 57.4%

The clock check on the final database, with extracted wires::

    stage 6_final, corner slow, wires extracted (6_final.spef)
    core_clk   registers  26295  latency  491.3 to  527.3 ps  mean  509.7  skew  36.0 ps
    core_clk   port registers  3473  latency  499.0 to  527.2 ps  spread  28.2  farthest from the mean +17.6 ps
    fakeram7_256x256   clock pins   8   -10.1 to   -4.1 ps from the core_clk mean
    fakeregfile_32x46  clock pins  16   -32.3 to  +11.8 ps from the core_clk mean
    CLOCK SKEW PASS

The global overflow came out higher than route-1's 3 tracks, because the new column moves the placement a little.
It was left, since route-1 had shown that the detailed router clears such edges, and it did so again.

Timing
------

Sign-off, run with ``--only slack,clocks,electrical,placement,macros,grid,routing,antenna``, timed each corner in its own session. The run took 92 minutes, most of it in the routing check and the clock audit.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, func, SS
     - -24.1 ps, 21 of 61,381 endpoints, -192 ps in all
   * - Hold, func and shift, FF
     - -0.4 ps at one endpoint, ``req_addr[27]`` to ``g_port[0].g_port0.u_port.entry0[32]``
   * - Setup and hold at TT, setup at FF, shift at SS
     - met
   * - electrical, placement, macros, grid, routing, antenna
     - passed
   * - clocks
     - not finished: sign-off's clock audit was still running at its 60-minute time-out

The setup misses are the bank hash path (``u_subentry.walk_valid`` and ``candidate`` to ``s2_index0`` and ``s2_index1``) and the reset paths from ``core_rst_n`` to the far ports' ``req_ready``.
Both need the RTL or the constraints.

The hold miss is an input port path.
Its input delay counts from the clock arrival at a reference register in bank 1, whose branch carries eight of the balancing buffers, so the early and late derates open a larger gap on it than the flow's session with both corners loaded reckons with.
The flow read this path at +10 ps. In a session with the fast corner alone it read -5.4 ps, and sign-off -0.4 ps.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` in two minutes: the GDS (210 MB), the abstract, the final netlist and constraints, and for each corner the SPEF and a timing view.
The slow view's session read setup -22.7 ps and hold +12.3 ps, and the fast one's setup +119.7 ps and hold -5.4 ps.

Not checked
-----------

- The sign-off checks ``power``, ``ir``, ``drc``, ``lvs``, ``corners`` and ``parasitics`` were not run on this layout, and ``clocks`` did not finish. Our own skew check stands in for the last.
- The hand-off views were not read back at a top level.
- No run was made on a netlist from the RTL fixes of the hash and AXI paths, which had not been synthesized when this was written.
