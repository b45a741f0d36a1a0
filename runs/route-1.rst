route-1: global route and the first detailed route
==================================================

We routed the cts-1 tree with ``make layout-grt`` and judged each change at global route, where a run of the stage takes one to two minutes, before the first ``make layout-final``.
Eight threads throughout.

Global route
------------

The first global route overflowed by 454 tracks on the horizontal layers (M4 287, M6 141, M2 76), most of them in the band and at the mouths of the channels and strips.
The vertical layers were little used (M3 26%, M5 16%, M7 17%).
The congestion picture showed the inner banks' channels full as well, where the SRAM inputs took four or five hold buffers each.

We made three changes, each with a cause behind it:

- M5 to M7 carry no cell or macro pins, so their layer adjustment went from the platform's 0.25 to 0.10, which gives the band more horizontal room on M6. M2 to M4 keep 0.25.
- The data SRAMs are clocked one level earlier, which removed some 3,600 hold buffers from the channels (``runs/cts-1.rst``).
- Soft placement blockages 5 um deep above the mouth of every channel and logic strip, where the datapath's wiring turns into the band. This needs a new placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup WNS at global route (ps)
     - Hold buffers, tree and global route
   * - grt-1
     - platform adjustments
     - 454
     - -43.2
     - 27,071 and 8,368
   * - grt-2
     - M5 to M7 at 0.10, data SRAMs earlier
     - 5
     - -42.3
     - 23,483 and 7,159
   * - grt-3
     - soft blockages at the mouths, placed again
     - 3
     - -69.7
     - 16,179 and 4,393

Three further trials brought nothing, and were taken out again:

- 100 congestion rounds in place of 30 gave the same route.
- An obstruction on M2 to M4 in the 2 um margin south of the macro row, which the router used as a shortcut under the SRAMs, moved the overflow elsewhere (13 tracks).
- M4 at 0.15 gave 15 tracks.

The three tracks that are left lie in that south margin at the corners of two channels, one track over on each edge, with free tracks by the router's own count.
The router also warned that a larger share of the die would be hard for detailed routing after the adjustments (0.3% before, 7.6% after).
We started detailed routing on grt-3 with that overflow, and the detailed route answered both points.

The setup misses at global route are almost all on two paths that need the RTL or the constraints: ``core_rst_n`` to ``req_ready`` and ``resp_valid`` at the far ports (-101 ps by the placement estimate), and the bank hash index (``s2_index``, -57 ps).
The ``scan_out`` ports of the eastern chains miss too (-97 ps for chain 29), because every chain leaves at the west edge.

Detailed route
--------------

Detailed routing took 86 s and left four violations of the same kind, one in each bank::

    violation type: Metal Spacing
        srcs: inst:g_bank\[0\].u_bank.u_mshr.u_table1.u_rf inst:g_bank\[0\].u_bank.u_subentry.u_store.u_rf
        bbox = (92.7600, 30.1600) - (98.6400, 30.1920) on Layer M4

The subentry store is 28 um high, which is off the M4 pitch, so the miss table above it started 0.032 um higher, and the two M4 obstructions broke the spacing rule.
The column now either abuts or leaves a whole track (``macros.tcl``).

After extraction the worst setup path ran from the read data of a miss table to ``issued1`` (-20.1 ps).
The register files were clocked 52 to 71 ps after the register mean at SS, because one ``BUFx4f`` drove both 25 fF clock pins.
A late macro now moves its buffer up the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - Router violations
     - 4
   * - Setup WNS and TNS, both corners in one session (ps)
     - -20.1 and -274
   * - Failing setup endpoints
     - 50
   * - Hold WNS (ps)
     - +5.0
   * - Core skew SS / FF (ps)
     - 32.1 / 19.7
   * - Standard cells
     - 156,762 (22,073 um2)
   * - Utilization
     - 57.5%
   * - Run time, placement to GDS
     - 9 minutes

Not checked
-----------

- No sign-off check was run on route-1.
- The global overflow was not brought to zero, as told above.
