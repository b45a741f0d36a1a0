Floorplan trial on a stand-in netlist
=====================================

We ran the layout flow through the floorplan, the power grid and placement on a stand-in netlist with the real port list, the 24 macros under bank-indexed instance paths and about 9,200 flops in both clock domains.
Its cells cover only 3,600 um2, so the outline came from the macro row and not from the utilization target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 546.642 x 124.200 um (460 rows)
   * - Die
     - 550.962 x 128.520 um
   * - Macro pair width
     - 234.440 um
   * - AXI gap
     - 77.762 um for 384 pins at 0.192 um
   * - Rows after cutting
     - 2,374, narrowest 15.93 um
   * - Taps and end caps
     - 2,048 and 4,748

Three things went wrong on the first runs.

- ``place_macro`` moved each macro origin to the next multiple of the M4 pitch (0.048 um), which keeps the left-edge pins on tracks.
  With a core margin of 1.08 um the data SRAMs landed 0.024 um above the core edge, and the stacked column overlapped itself (``MPL-0041``).
  The margin is now 2.16 um, a multiple of both the row height and the M4 pitch, and each macro of a column starts at the next M4 multiple above the one below it.
- The pins placed in the floorplan were placed again by the IO placer in the placement stage, because the flow drops ``FOOTPRINT_TCL`` there.
  Pins are now placed ``FIXED``, and the placer leaves them alone (``Number of I/O 0``).
- ``pdngen`` measures a strap offset to the strap centre, so the first M9 straps sat 0.8 um west of the bump columns.
  The offset no longer subtracts half the width.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Now
   * - Data SRAM bottom edge
     - 1.104 (core at 1.080)
     - 2.160 (core at 2.160)
   * - Column of small macros
     - overlap, stage failed
     - 83.232 um high, no overlap
   * - ``scan_in[0]``
     - north edge, M5
     - west edge, M4
   * - First VDD M9 strap centre
     - 24.2 um
     - 25.0 um

The floorplan check passes its keep-out, macro, pin, scan and layer groups on this netlist.
It fails utilization (40.9%), as it should for a netlist this small.
Timing on the stand-in means nothing and was not read.

.. image:: layout-floorplan.png
