route-7: the core reset spine, repair past it, and the ECO stage
================================================================

Route-6 missed setup on three groups of paths: ``core_rst_n`` to the east ports' ``req_ready`` and ``resp_valid`` (-88.5 ps), the miss tables' read address (-64.3 ps), and the issue-to-bypass paths of the miss unit (-19.6 ps).
All runs below use the netlist of the frozen RTL (106,459 cells), on six or eight threads, and each starts at the clock tree unless the floorplan changed.
Route-7 is the last of them, on the outline that ``floorplan.tcl`` now takes from ``config.mk`` (599.400 x 137.970 um).

Macro clocks
------------

A register file that came late moved its clock buffer's input one level up the tree, 25 to 35 ps, and often overshot the register branches.
``post_cts.tcl`` now moves a macro only while that brings it nearer the mean register branch, and takes a move back otherwise.
The macros ended -37.3 to +21.5 ps from that mean at SS, and the read-address paths closed in the first run.

Reset spine
-----------

The repair of the placement buffers ``core_rst_n`` on the lower layers, through 32 buffers and inverter pairs, and its port gates sat up to 60 um from their ports behind chains of inverters.
``reset_spine.tcl`` takes those out after the tree and builds the net again, in steps that each followed from the worst path of the run before:

.. list-table::
   :header-rows: 1

   * - Step
     - What the path showed
     - Reset paths in the flow's timing, worst (ps) and endpoints
     - Other setup misses
   * - route-6
     - repair's own buffering
     - -88.5, 27
     - -64.3
   * - spine of ``BUFx12f`` 80 um apart, sinks straight on it
     - 87 sinks loaded the spine with 24 to 28 fF a stage
     - -114.6, 17
     - -15.4
   * - port gates moved to the ports' buffers, copies where they also drive logic inside
     - the gate sat far from the port, behind three or four repair inverters
     - -48.3, 12
     - -52.8, 70 endpoints
   * - inverters 60 um apart, and setup repair closes the ends within reach
     - repair stopped at the worst end, which it may not touch
     - -60.1, 10
     - none
   * - port gates on inverter taps
     - gates hung on the spine put 42 fF on one inverter
     - -40.9, 14
     - none
   * - ``INVx13``, other sinks' taps under the spine
     - branches down to the registers loaded the spine
     - -24.3, 8
     - -1.3
   * - port gates on the nearest inverter through an inverter or a buffer tap, at most one port wide; other sinks on the first inverter's taps
     - far gates had to reach back to an inverter of their polarity
     - -28.3, 4
     - none

A variant with one shared tap per inverter and polarity reached -16.6 ps on 9 endpoints, and one with ``INVx8`` inverters 45 um apart -80.6 ps.
Every stage of the final spine takes 12 to 23 ps in the inverter and 14 to 20 ps in the 93 um of M6 behind it (delay and arrival in ps)::

    core_rst_n (in)                       12.7   804.3
    reset_spine_0/Y (INVx6_ASAP7_75t_SL)   17.9   822.9
    reset_spine_1/Y (INVx13_ASAP7_75t_SL)  15.3   854.2
    ...
    reset_spine_6/Y (INVx13_ASAP7_75t_SL)  12.1  1023.2
    reset_spine_6_port0_14/Y (BUFx4f_ASAP7_75t_SL)  23.6  1047.2
    _156111_/Y (NOR2x1_ASAP7_75t_SL)       16.7  1064.2
    output3094/Y (BUFx6f_ASAP7_75t_SL)     25.0  1089.5
    resp_valid[15] (out)                          1093.0   slack -28.3

The pin to the far port takes 301 ps, against the probe's 343 ps (runs/reset-probe.rst).
The flow's timer still reads the path 28.3 ps short, because it counts the launch from the reference register's clock with the late derate (671.7 ps) and the capture from the same clock with the early one (586.3 ps), and gives no credit for the path that the two share.
Sign-off credits it: its slack check passes every setup path at SS (runs/signoff-1.rst), so these four paths meet by at least 1.2 ps there, the worst figure that it reports.
Without the credit the pin would have 92 ps, less than its budget of 120 ps.

The router keeps the least width on M2 to M7 (DRT-9973), so a rule of double width on the spine did nothing and was taken out.

ECO stage
---------

``eco.tcl`` runs after detailed routing and repairs setup and hold on extracted wires with the flow's hold margin of 15 ps.
Its first run added 2,840 hold buffers, after which the fast corner alone, with the extracted wires, showed no hold miss, where each run before had shown one or two at -1 to -3 ps.

Route-7
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - Setup WNS / TNS at SS, extracted, the flow's timer (ps)
     - -88.5 / -1,305
     - -28.3 / -99
   * - Setup endpoints that miss there
     - 35
     - 4, all ``core_rst_n`` to ports 14 and 15, which sign-off passes
   * - Hold at FF alone, extracted (ps)
     - -2.6
     - met, worst +17.0 in the final report
   * - Core skew SS / FF (ps)
     - 50.4 / 38.8
     - 47.1 / 33.4
   * - Port registers from their mean, SS / FF (ps)
     - +28.2 / +23.2
     - +14.5 / +9.6
   * - Global route overflow (tracks)
     - 5
     - 3, one over on each of three gcells in the band
   * - Router violations
     - 0
     - 0
   * - Cells without fill
     - 158,908
     - 157,909
   * - Utilization after routing
     - 58.0%
     - 58% (48,257 um2)

The slow-corner figures come from ``make layout-ends`` and the skew figures from ``make layout-skew`` on ``6_final`` with its SPEF, one corner a session::

    core_clk   registers  27483  latency  561.9 to  609.1 ps  mean  580.3  skew  47.1 ps
    core_clk   port registers  3428  latency  573.1 to  594.8 ps  spread  21.7  farthest from the mean +14.5 ps
    CLOCK SKEW PASS

Not closed
----------

- The four reset paths above read 28.3 ps short in the flow's own timing, which CI therefore leaves to sign-off (``scripts/layout_gate``). The flow could take the same credit for port paths, so that its repairs aim at sign-off's figures. That was not tried.
- Sign-off's static IR drop is 5.95% on both rails against 3%, at the register files of the miss tables (runs/signoff-1.rst). A trial layout with twice the M5 straps over the core (2.7 um pair pitch) and over the macros (1.35 um) reached 4.85% (VDD) and 4.90% (VSS), with the worst still at those register files. That grid was not kept.
- Global routing leaves 3 tracks of overflow, one over capacity on each of three gcells near x = 175, 375 and 385 um. The detailed router clears them.
- The runs compare layouts that differ in more than one setting at a time where the paths called for it, so the gain of each change is not separated.
