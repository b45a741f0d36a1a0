Integration notes
=================

The slice is one hard block, ``scb_slice``, placed sixteen times in the SoC, one per cluster of engines.
It sits in a long, narrow row between the engine row to the north and the fabric router row to the south.
These notes list what the SoC must provide and what it gets.
The ports and their behaviour are in doc/interface.rst.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty views at the slow and fast corners, the netlist, the SPEF and the SDC of each mode of A0 under ``build/handoff/`` and then those of B0 under ``build/b0/handoff/``; ``make a0-handoff`` and ``make b0-handoff`` write one revision's.
The Liberty views are written one corner per session, from constraints without the driving cells of the ports, with the source latency of the clocks set to 0 so that the SoC adds its own.
The abstract, the Liberty views and the SDC of each revision are committed in views/a0/ and views/b0/, and sign-off's ``rebuilt`` check compares them with the ones just built; the GDS, netlist and SPEF are built again from the committed files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Abstract
     - ``scb_slice.lef``
     - ``write_abstract_lef`` on the routed database, occupied layers bloated
   * - Timing, SS and FF
     - ``scb_slice_slow.lib``, ``scb_slice_fast.lib``
     - ``write_timing_model`` on the routed database with its extracted wires, one corner a session
   * - Constraints, functional mode
     - ``scb_slice.sdc``
     - The flow's final constraints, with the port budgets counted from a register's clock pin
   * - Constraints, scan shift
     - ``scb_slice_shift.sdc``
     - constraints/scb_slice_shift.sdc read on the routed database with the slow corner's wires and written out again (flow/write_shift_sdc.tcl), so the budgets name a register's clock pin
   * - Layout, netlist, wires
     - ``scb_slice.gds``, ``scb_slice.v``, ``scb_slice_slow.spef``, ``scb_slice_fast.spef``
     - The flow's GDS merge, its final netlist, and extraction with the kit's one set of rules

The two SDC files time the same block in its two modes.
The SoC loads the one of the mode that it times, with its own clocks' source latency added.

.. list-table::
   :header-rows: 1

   * - Item
     - Functional (``scb_slice.sdc``)
     - Scan shift (``scb_slice_shift.sdc``)
   * - Clocks
     - ``core_clk`` 833.3 ps, ``fabric_clk`` 1,000 ps, both propagated
     - ``core_clk`` and ``fabric_clk`` 10 ns each, both propagated
   * - Uncertainty and derates
     - 25 ps setup and 8 ps hold; 5% early and late on cells and wires, 10% on the macros
     - The same
   * - Case analysis
     - None. ``scan_en`` is an input of both clocks with its hold check only (the setup check is a false path), so layout repaired the shift paths' hold. The SoC holds it at 0, as sign-off's functional mode does by case analysis
     - ``scan_en`` = 1, ``core_rst_n`` = 1 and ``fabric_rst_n`` = 1
   * - Engine ports
     - 330 ps outside the block on ``req_*`` and ``resp_*``
     - The same budgets, which the 10 ns clocks meet with room
   * - AXI4 ports
     - 450 ps outside the block
     - The same
   * - Resets
     - ``core_rst_n`` within 120 ps and ``fabric_rst_n`` within 180 ps of the mean register clock
     - Held inactive by case analysis
   * - Scan ports
     - ``scan_in`` and ``scan_out`` budgeted 330 ps, on ``core_clk`` for chains 0 to 31 and ``fabric_clk`` for chains 32 to 35
     - The same
   * - Crossings
     - 800 ps maximum delay between ``core_clk`` and ``fabric_clk`` without clock latency, no hold check across
     - The same

B0 has the same pins, outline and macro places as A0 (runs/b0-route-1.rst), so its abstract differs only in the obstruction of the routing inside, and the SoC places either revision in the same slot. Its timing views differ in the arcs of the ports, because the two revisions are separate layouts.

Engines
-------

- Ports sit on the north edge in port order, port 0 at the west end, each port's response pins beside its request pins.
- The engines abut the slice. Each request and response port is budgeted 330 ps of the 833 ps core cycle outside the block, counted from the mean clock arrival at the slice's port registers.
- An engine issues a request only when it can take the response in any later cycle, because responses have no ready.
- Outstanding requests of one port carry distinct IDs.
- Engines are reset with the slice's core reset. Requests accepted before a core reset may go unanswered.

Fabric router
-------------

- The AXI4 read channel sits on the south edge at the centre, with a budget of 450 ps of the 1 ns fabric cycle outside the block.
- Read interleaving depth must be 1: the two beats of a line come back to back. A violating beat is dropped and the read it belonged to is never answered.
- ``axi_arid`` is 34 bits wide and equal to the line address. IDs of outstanding reads are unique, so reads may be answered in any order.
- The router forgets every read that it had accepted when ``fabric_rst_n`` is asserted. The slice then issues every pending read again.
- After a core reset alone, the router still answers reads issued before the reset. The slice drains and drops those beats before it issues new reads, so memory may change across a core reset.

Clocks and resets
-----------------

- ``core_clk`` (1.2 GHz) and ``fabric_clk`` (1.0 GHz) enter at the west edge and are asynchronous to each other.
- Both resets are synchronous to their own clock and active low. In operation either may be as short as one cycle.
- At power-up and after scan shift, both resets must be asserted together for at least 24 cycles of ``core_clk``. The fabric side's count of outstanding reads, its drain flag and the AR output register are cleared by ``fabric_rst_n`` alone, because the count must survive a core reset. With a core reset alone at power-up or after shift they keep random or shifted values, and the slice can present an AR of a random address or drain forever without issuing a read. The crossing's reset handshake also needs the long reset, because its synchronizers have no reset and must pass known requests before both resets end (Interface of the slice, Crossing reset). The four-state reset check holds both resets low for 24 core cycles.
- ``core_rst_n`` gates ``req_ready`` and ``resp_valid`` combinationally at every port along the north edge, so that no request is taken in a reset cycle. Its input budget is therefore tighter than a data input's: it must arrive within 120 ps of the mean register clock, against 330 ps for a data input.
- ``fabric_rst_n`` gates ``axi_arvalid`` and ``axi_rready`` in the same way.
- In A0 a reset of either domain must not start again until 32 cycles of its own clock after its release. A second reset of the same domain inside the crossing's acknowledge of the first can leave the two ends of the AXI crossing out of step (doc/interface.rst, Crossing reset). The failures were seen only with the second reset starting up to two cycles after the first request falls. With two synchronizer stages each way, that point lies about 12 cycles after a one-cycle first reset by count of the handshake's registers (not measured), so 32 cycles leave margin.
- B0 needs no such spacing. Its new request waits for the previous acknowledge to fall while the end enters reset at once, unless the other side is in a reset of its own, and ``reset_pairs`` passes on it with second resets of one and two cycles started in every cycle of the acknowledge window.

Test
----

- ``scan_en`` selects shift. Both clocks run at 10 ns in shift, with both resets held high.
- On leaving shift, both resets are asserted together as at power-up (Clocks and resets).
- There are 36 chains. Chains 0 to 31 are clocked by ``core_clk`` and chains 32 to 35 by ``fabric_clk``. No chain holds more than 1,000 flip-flops.
- Clock gates are transparent while ``scan_en`` is 1.

Power
-----

- Power enters through bumps on a 50 um grid for each rail, over the slice. The slice's grid has M9 straps under every bump column, and sign-off feeds each bump as points along the M9 straps under its pad.
- The limit of 3% static drop for each rail is the slice's own, from the bump points to the cells. Drop in the package and the SoC's bumps comes on top and must be budgeted by the SoC.
- Macro power for drop analysis is 6 mW for each 256x256 data SRAM and 2 mW for each other macro. Sign-off adds these figures to the macros' own Liberty power at the workload, so its drop analysis draws about 9.4 mW for a data SRAM and 8.58 mW for a register file (runs/signoff-2.rst).
