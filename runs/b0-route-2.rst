b0-route-2: the reviewed stash RTL laid out from A0's floorplan
==============================================================

The second B0 layout takes the stash RTL after the review (eco/b0_rtl.patch at 3a781ec, 109,654 synthesized cells) through ``make b0-layout`` as in runs/b0-route-1.rst.
It is the first B0 layout judged by sign-off beyond the ``frozen`` check, in a run of three checks::

    signoff run signoff/scb_slice_b0.toml --only frozen,slack,ir -j 2 --out build/signoff-b0-2

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-route-1
     - b0-route-2
   * - Global route overflow
     - 0
     - 1 track, one gcell at (374.5, 120.3) um over the crossbar logic
   * - Router violations
     - 0
     - 0
   * - Setup at SS, flow's timer, one corner (ps)
     - +3.0
     - +3.2 (``core_rst_n`` to port 1's ``ready_q``)
   * - Setup at SS, sign-off (ps)
     - not run
     - -14.8, 20 endpoints, 70 ps in all
   * - Hold at FF, sign-off (ps)
     - not run
     - +16.0
   * - Sign-off ``frozen``
     - 4 of 4
     - 4 of 4
   * - Outline, pins and macro places (``make b0-compare``)
     - 27 of 27 the same
     - 27 of 27 the same
   * - Cells without fill and taps
     - 159,241
     - 160,428

The 20 setup misses at sign-off are all at the port registers: ``core_rst_n`` into ``ready_q``, ``held`` and ``skid_write`` of ports 1, 4 and 12 (-14.8 to -0.6 ps) and request inputs into ``skid`` and ``entry`` registers (-5.6 to 0 ps).
The flow's timer read the worst of them at +3.2 ps, 18 ps kinder, where on route-8 the two timers read the input paths within a few ps of each other.
These paths are the same in A0 and B0, so the stash does not lengthen them.
The 18 ps between the two timers on ``core_rst_n`` to port 1's ``ready_q`` split into two terms when each timer was given the other's parasitics and reference latency, after which they agreed within 0.2 ps:

- 10.1 ps: the input delay's reference pin. The flow picks it when it reads the constraints again after the clock tree, and keeps it through routing, where it ended 10 ps earlier than the routed mean; sign-off picks its pin afresh on the routed wires. On route-8 the kept pin was 0.6 ps from the routed mean, so the term did not arise there.
- 7.9 ps: extraction. Sign-off reads 6 to 9% more capacitance on the reset spine's and clock trunk's long wires on M5 to M7, with the same resistance; the router's extraction options tried (coupling model, context depth, threshold) did not change those nets.

For the next B0 layout the ECO stage is to extract, read the constraints again so that the reference pin is picked on the routed wires, and only then repair, and the setup aim is to cover the extraction term.

``ir`` did not run: its activity run builds the bench against the netlist, and the bench then still read signals inside the slice, which a netlist does not have::

    error run: the bench does not build: %Error: build/b0/tree/tb/scb_tb.sv:260:21: Can't find definition of 'u_axi_rd' in dotted scope/variable: 'dut.u_axi_rd'

That probe has since left the bench (A0 and B0), and B0's bench now has the twelve runs that sign-off allows. Its Verilator build takes about 14 minutes against A0's 4.6, which sign-off's gate and mutant checks will repeat.

Not done
--------

- B0 is not closed: the setup misses above, the one track of overflow and ``ir`` are open, and no whole sign-off run of B0 has been made.
