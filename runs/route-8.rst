route-8: the designed grid, no overflow, port registers under their pins, and the flow's timer read as sign-off reads it
=======================================================================================================================

Route-7 was signed with the static drop open (5.95% against 3%), three tracks of global route overflow, the flow's timer reading the ``core_rst_n`` paths to the east ports 28 ps short, and the layout gate leaving every port-to-port miss to sign-off (runs/signoff-2.rst).
The dense grid of runs/grid-1.rst met the drop but raised the overflow to 11 tracks and needed a setup margin in the ECO stage.
All layouts below are made from the same synthesized netlist (RTL 6b9596a, 106,459 cells) by ``make layout-final`` on five or six threads, in 8 to 11 minutes each, and judged by ``make layout-ends`` (one corner a session, with the port delays of ``scripts/port_clocks.tcl``).
Route-8 is layout-n, which the whole sign-off run of runs/signoff-3.rst rebuilt byte for byte.

Grid
----

The grid was derived from where sign-off draws the current (flow/README.rst, Power grid): three quarters of the power is in the macro row, and a register file draws 12.3 mA on about 100 um2.
Route-7 gave a 32x46 register file 12 V5 cuts and no VSS strap on M7 above it. The new grid gives it about 170 V4, 80 V5 and 280 to 500 V6 cuts per net, two M7 straps of each rail, M8 every 5.4 um over the macro row, and an M9 strap every 10 um per rail.
Variants were ranked by the router's static analysis on a clock-tree database, with sign-off's instance powers and bump points, which reads VSS about 1.7 times higher than sign-off; that screening is not kept.

.. list-table::
   :header-rows: 1

   * - Variant (screened drop, VDD / VSS, mV)
     - Result
   * - Dense grid of grid-1: M8 every 5.4 um everywhere, register files' M6 every 0.81 um
     - 16.0 / 28.3
   * - M8 every 21.6 um over the logic rows
     - 16.1 / 28.4, so the dense M8 is only needed over the macro row
   * - and the register files' M6 every 2.7 um
     - 17.8 / 28.6, kept: it frees most M6 tracks over the register files
   * - and their M5 every 1.35 um, with M6 every 1.62 um
     - 18.7 / 34.0, not kept

Overflow
--------

The dense grid's 11 overflowing gcells lay over and beside the register files, where its M6 every 0.81 um took every M6 track; with M6 every 2.7 um none overflowed there (layout-i).
What remained were single tracks over clusters of crossbar logic near the middle of the slice and above bank 2's tag SRAM, with 3.4 to 3.9% of the die above what the detailed router can fill.
The placer packs those clusters to its target density of 0.60; at 0.50 they spread, and no gcell overflows.

Port registers
--------------

``runs/layout-place.png`` of route-7 showed the north-west and north-east corners nearly empty, although ports 0 and 15 have their pins there.
``flow/port_registers.tcl`` now holds each port's 141 input registers (145 on port 0) under its pins through global placement.
From each request pin to the first register it reaches, in the final layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Median
     - 90th percentile
     - Farthest
   * - layout-i, placed freely
     - 42.3 um
     - 105.2 um
     - 166.1 um
   * - layout-n, route-8
     - 15.3 um
     - 29.0 um
     - 37.8 um

In the flow's timer the worst input path did not gain: in both layouts it is 1 to 5 ps after the ECO's 5 ps setup margin, because it is made of the input buffer and hold buffers, not wire.
At sign-off the worst request input path gained (setup at SS, functional mode, from the per-endpoint slacks of each run's timing):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst request input path
     - Slack (ps)
   * - route-7 (whole run, runs/signoff-2.rst)
     - ``req_id[65]`` to port 8's ``entry0[1]``
     - +1.2
   * - layout-e, dense grid, no ECO margin (runs/grid-1.rst)
     - ``req_addr[8]`` to port 0's ``entry0[13]``
     - -3.1
   * - layout-f, dense grid, 5 ps ECO margin
     - ``req_valid[0]`` to port 0's ``held[1]``
     - +5.5
   * - route-8, port registers under their pins (runs/signoff-3.rst)
     - ``req_addr[51]`` to port 1's ``entry0[16]``
     - +11.0

Route-8's worst setup path at sign-off is a scan input instead, ``scan_in[12]`` to port 7's ``skid1[9]/SI`` at +1.8 ps, timed in the functional mode because the ``SI`` pin has its own setup check.

The input delay's reference pin and the capturing register are both on the clock tree, and the hold check at FF with its 15 ps margin puts hold buffers on the request pins, which setup at SS then pays for (the worst path of layout-j: input buffer 62 ps, three hold buffers 140 ps, logic 141 ps).

Timer
-----

Two differences between the flow's timer and sign-off's were found on the trial layout-f (tools/README.rst, Timer): the router's timer times the inputs of a gate that carry one signal as switching together (up to 26 ps worse on register endpoints), and it takes an output delay's reference pin at its early arrival for setup, where sign-off takes the late one (93 ps on ``core_rst_n`` to ``resp_valid[15]``).
Every stage now sets the first as sign-off does. The second cannot be set in the router's timer; the failing-endpoint report moves the port delays onto virtual clocks at the reference pin's arrival of its corner, so that the layout gate judges every endpoint as sign-off does.
With the stages timing a gate's inputs one by one, the repair of the placement kept the netlist's own inverter on ``core_rst_n``, where the reset spine's walk stopped: it found one sink and no port gate, and the flow failed (layout-m and layout-n before the fix). The walk now goes through every buffer and inverter.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes on route-7's flow
     - Overflow
     - Router violations
     - Setup SS / hold FF, one corner (ps)
     - Instances, with fill
   * - layout-i
     - grid, ECO margin 5 ps
     - 3
     - 0
     - +3.1 / +16.4
     - 370,205 
   * - layout-j
     - and port registers
     - 2
     - 0
     - +4.4 / +16.5
     - 370,721
   * - layout-k
     - layout-i at density 0.50
     - stopped at the reset spine (one sink)
     - 
     - 
     - 
   * - layout-l
     - layout-j at density 0.50
     - 0
     - 0
     - +1.6 / +17.3
     - 381,614
   * - layout-m
     - layout-j, stages timing a gate's inputs one by one, spine walk fixed
     - 2
     - 0
     - -14.0 (4 reset paths) / +14.9
     - 367,971
   * - layout-n (route-8)
     - layout-m at density 0.50
     - 0
     - 0
     - +4.1 / +15.6
     - 383,465

Layout-i and layout-j were first judged by the old failing-endpoint report, which read the reset paths -38.3 and -55.0 ps; the figures above are those of the new one.
Layout-k stopped before the fix of the spine's walk and was not run again.
The flow's own final report, which loads both corners, still reads route-8's reset paths at -63.4 ps (TNS -402 ps), for the reason above.

Not done
--------

- Layout-k was not run again after the spine's fix, so the density change alone, without the port registers, was not measured.
- The hold buffers on the request pins were not reduced; a smaller hold margin, now that the timers agree, is untried.
