synth-1: first full synthesis
=============================

We synthesized the RTL of commit af7923b at the SS corner with ``constraints/scb_slice.sdc``, four threads and the settings in ``tools/``.
The ``design.json`` of that commit listed 16 of the 19 files in ``rtl/`` and left out ``scb_async_fifo.v``, ``scb_fifo.v`` and ``scb_rr_arb.v``, so the run was given all of ``rtl/``.
Synthesis took 41 s of CPU and 0.8 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - synth-1
   * - Cells, macros included
     - 74,000
     - 108,527
   * - Flip-flops
     - about 14,000
     - 29,008
   * - Standard-cell area
     - 9,000 to 11,000 um2
     - 16,276 um2
   * - Macro area (24 macros)
     - 25,540 um2
     - 24,968 um2
   * - SLVT cells
     - at most 28%
     - 8,499 (7.8%)
   * - LVT and RVT cells
     -
     - 35,908 and 64,096
   * - Clock gates (from the RTL)
     -
     - 33
   * - Worst setup slack, synthesis estimate
     - 0
     - core_clk -63 ps, fabric_clk -95 ps
   * - Worst setup slack, ideal clocks and unbuffered nets
     -
     - -442 ps

From the log::

    Note: [FLOW-040] 108527 cells, 29008 of them registers, area 41244.0; the clock of 1000 ps is missed by 95 ps,
          at fabric_clk, core_clk by 63 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-046] the latest path runs from axi_rvalid to u_axi_rd.outstanding[9]$_SDFF_PP0_/D

Findings
--------

Size is 1.47 times the planned cell count and twice the planned flip-flops.
The locked limit plans 148,000 cells, so the size check (1.5 times that) still passes, but the floorplan was sized for 9,000 to 11,000 um2 of cells before scan.
The flip-flops are mostly outside the banks:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - ``u_resp_xbar``
     - 9,745
   * - ``u_axi_rd``
     - 5,505
   * - ``u_req_xbar``
     - 3,272
   * - ``g_port[*]``
     - 2,351
   * - Four banks (line buffers 2,048, miss units 1,604, miss queues 912, tag state 1,536, rest 1,458)
     - 7,558
   * - ``u_cfg``
     - 577

- The fabric miss is a path from the ``axi_rvalid`` pin (450 ps input budget) to the outstanding-read counter in ``u_axi_rd``. It should be registered at the port before it is decoded.
- The estimate does not name the core_clk path that misses by 63 ps, and the bank paths that it lists meet. The ideal-clock figure of -442 ps comes from nets that synthesis leaves unbuffered. The worst is the subentry store's ``wmask_in``, where one AND3 drives 15 macro pins with a slew of 1.1 ns.
- Synthesis warns (SV-276) that ``scb_fifo`` reads past its last entry when ``DEPTH`` is not a power of two. Simulation gives x there, and the netlist any value.

Checks on this netlist
----------------------

- The equivalence check proved the netlist equal to the RTL in about one minute once the RTL's x values were taken as free (``golden_x: dont_care``). With ``golden_x: free`` it ended undecided after 9 minutes, which counts as a failure.
- The early sign-off check (``--early`` on the netlist) passed lock, sdc, constrained and exceptions in both modes: 67,221 endpoints timed and 12 exceptions covering 10,176 endpoints.

Not checked
-----------

- Hold. Synthesis does not time it.
- The testbench on this RTL, because ``tb/scb_tb.sv`` had not landed.
- Anything after synthesis. No layout has been run on this netlist yet.
