Reset pin budgets
=================

``core_rst_n`` gates ``req_ready`` and ``resp_valid`` at every port, and ``fabric_rst_n`` gates ``axi_arvalid`` and ``axi_rready``.
Both paths run from a west-edge pin to an output port through one gate, so the input budget of each reset pin is what is left of the period after the output delay, the uncertainty and that path.

Probe
-----

We placed one reset input on the west edge of a 560 by 140 um die and sixteen AND2 gates under output pins spread along the north edge, with the ports' driving cell (``BUFx2_ASAP7_75t_R``), 4 fF loads, 5% derates and SS LVT and RVT cells.
The router's repair then buffered the net for timing with signal wires estimated on M4 and M5, and again on M6 and M7.
The arrival at each output, counted from the reset pin, was:

.. list-table::
   :header-rows: 1

   * - Output x (um)
     - M4 and M5 (ps)
     - M6 and M7 (ps)
   * - 27
     - 137
     - 130
   * - 297 (mid-length)
     - 320
     - 267
   * - 533 (east end)
     - 431
     - 343

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Output delay
     - Uncertainty
     - Path
     - Left
     - Budget
   * - ``core_rst_n``
     - 833.3
     - 330
     - 25
     - 343 (M6 and M7, to the east end)
     - 135
     - 120
   * - ``fabric_rst_n``
     - 1000
     - 450
     - 25
     - 340 (M4 and M5: 320 at mid-length and 20 allowed for the 60 um down to the AXI pins and their 10 fF)
     - 185
     - 180

The core reset spine must be routed on M6 and M7 with repeaters, because on M4 and M5 the same path leaves only 47 ps.
The same budgets stand in ``constraints/scb_slice.sdc`` and as ``[[timing.port]]`` entries in ``signoff/scb_slice.toml``.
The probe had no clock tree, no crowding and no detours, so the routed spine must be checked at sign-off. The 15 ps kept under the core figure is the only margin for that.
