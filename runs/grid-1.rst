grid-1: a dense power grid for the static drop
==============================================

The whole sign-off run on route-7 fails ``ir``: 5.95% on VDD and VSS against the 3% limit, at the register files of the miss tables (runs/signoff-2.rst).
This record is of a trial layout with the dense variant of ``flow/pdn.tcl`` (``SCB_PDN_DENSE = 1``), made from the same netlist as route-7 (RTL 6b9596a) at commit 3695270, with only the grid script changed.
The default stays ``SCB_PDN_DENSE = 0``, so that ``make`` rebuilds route-7, the layout that the whole sign-off run judged.

Cause
-----

Sign-off's power check gives each register file 8.58 mW: 6.58 mW from the Liberty view's internal power at the workload's clock activity, and the 2 mW per macro of the limits on top.
A ``fakeregfile_32x46`` is 6.08 x 16.8 um, so that is about 84 W/mm2, some 27 times the slice's average of 3.1 W/mm2, and each miss table stacks two of them.
Their supply pins are eleven (nineteen on ``fakeregfile_64x64``) M4 rails of 0.096 um, which the old grid reached with M5 straps every 2.7 um per pair and then only the core's M6 every 5.4 um and M7 every 10.8 um, so that one register file had a few V5 cuts and often no M7 strap of its own rail above it.
The current then ran sideways on M8, which had one strap per rail every 10.8 um over the macro row, to the M9 strap under a bump 15 to 30 um away.
An earlier trial layout with twice the M5 straps over the core and the macros reached 4.85%: the grid above M5 was the larger part.

Variants were screened with the router's own static analysis on the clock-tree database of an earlier trial layout, with sign-off's instance powers and bump points; that screening was not kept, and it read the drops 1.3 to 1.7 times higher than sign-off, so only its ranking was used.
It showed that the register files need their own M7: with M5 and M6 alone over them, the M6 straps reach no M7 strap inside the macro's grid and the drop rose far above the old grid's.
It also showed that VSS, whose bumps stand in two rows at y = 50 and 100 um of the die, drops most under the bank columns at the south edge, where the SRAMs and the subentry register files draw their current 35 to 45 um from the nearest VSS bump row.

The dense variant
-----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Old grid
     - Dense grid
   * - M5 over a register file
     - 0.12 um every 2.7 um per pair
     - 0.12 um every 0.675 um per pair
   * - M6 over a register file
     - the core's, 0.288 um every 5.4 um
     - 0.288 um every 0.81 um per pair
   * - M7 over a register file
     - the core's, 0.544 um every 10.8 um
     - 0.544 um every 2.7 um per pair, joined to the core's M8
   * - M8
     - 1.6 um every 10.8 um over the macro row, every 21.6 um above it
     - 1.6 um every 5.4 um over the whole core (1.1 um apart, over the deck's 1 um for long edges)
   * - M9
     - 1.6 um under each bump column, one a rail every 50 um
     - 1.6 um every 10 um a rail, which keeps the bump columns
   * - Other macros, core M5 to M7
     - unchanged
     - unchanged

The deck limits M8 and M9 to 2 um of width and asks 1 um between long edges, which sets the M8 pitch; M6 and M7 stay under their 0.64 um limit.
Both grid variants were written from the script and compared with the grids of route-7 and of the trial: each matches shape for shape.

Results
-------

Layout ``build/layout-e``, made by ``make layout-final`` with ``SCB_PDN_DENSE = 1`` (passed as ``PDN_TCL`` of the same content) on eight threads in 10 minutes, and a sign-off run of four checks on it::

    signoff run signoff/scb_slice.toml -D layout=build/layout-e/results/asap7/scb_slice/base \
      --only ir,slack,grid,routing -j 4 --out build/signoff-trial-e

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-7
     - Dense grid (layout-e)
   * - Sign-off ``ir``, VDD
     - 5.95%, 41.7 mV
     - 2.17%, 15.2 mV
   * - Sign-off ``ir``, VSS
     - 5.95%, 41.7 mV
     - 2.43%, 17.0 mV
   * - Sign-off ``grid``
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - Sign-off ``routing``
     - PASS, 5 of 5
     - PASS, 5 of 5
   * - Sign-off ``slack``
     - PASS, 36 of 36
     - FAIL, 35 of 36: setup at SS -3.1 ps, ``req_addr[8]`` to port 0's ``entry0[13]``, one endpoint; hold +15.9 ps
   * - Flow's timing, setup at SS
     - -28.3 ps, 4 reset-to-port paths
     - -49.0 ps on 8 reset-to-port paths, which sign-off passes, and two input paths into port 0 at -3.7 and -0.7 ps
   * - Global route overflow
     - 3 tracks
     - 11 tracks, worst at (139.1, 73.0) um, just above a miss-table register file
   * - Cells without fill
     - 157,909
     - 166,144 (48,094 timing repair buffers against 40,275)
   * - Router violations
     - 0
     - 0

The ``ir`` check itself reported FAIL in that run only because signoff/pending still lists the route-7 miss ("nothing fails under the pending row").
``drc`` was not run on layout-e; it ran on layout-f, whose grid is the same (below).

A second trial (``layout-f``) kept everything up to the detailed route and gave the routed repair a setup margin of 5 ps and rounds for any gain (``SCB_ECO_SETUP_MARGIN = 5``, ``SCB_ECO_ALL_GAINS = 1``).
The flow's timing then left one input path at -0.6 ps (``req_addr[191]`` into port 4) besides the eight reset-to-port paths (-48.3 ps worst), and sign-off's slack check passed::

    signoff run signoff/scb_slice.toml -D layout=.../layout-f/results/asap7/scb_slice/base --only slack -j 2 --out build/signoff-trial-f
    PASS  slack        36 of 36 items passed, 1833 s
    figures: period_ns=0.8333 setup_slack_ns=0.005502 hold_slack_ns=0.015866

``ir`` and ``drc`` on layout-f::

    signoff run signoff/scb_slice.toml -D layout=.../layout-f/results/asap7/scb_slice/base --only ir,drc -j 2 --out build/signoff-trial-f2
    PASS  drc          3 of 3 items passed, 7134 s
            note: the deck ran on 183 of the die's 915 windows; --seed draws others
            note: 187799 markers lie in 15 rules that stock blocks break too, and are not judged

The drops were again 2.17% on VDD and 2.43% on VSS; ``ir`` reported FAIL only for the stale pending row, as above.
Route-7 had 124,663 markers in those 15 rules; the dense grid's extra V7 cuts add most of the difference (V7.M8.AUX.2, 28,959 on route-7 and 85,870 here), and no marker lies outside those 15 rules.

A third layout (``layout-g``) made with the three settings from ``config.mk`` on the command line (``SCB_PDN_DENSE=1 SCB_ECO_SETUP_MARGIN=5 SCB_ECO_ALL_GAINS=1``) gave the same final netlist and DEF as layout-f, byte for byte.

Open
----

- The dense grid and the two repair settings are not the default: the whole sign-off run belongs to route-7.
- Before they become the default, layout-f needs a whole sign-off run, and the ``ir`` row must come off signoff/pending.
- The flow's own timing reads layout-f's input path into port 4 at -0.6 ps, which the CI layout gate fails on (it is a register endpoint), although sign-off passes it.
- The register files' own grid blocks M5 to M7 over 12 small macros; global route overflow went from 3 to 11 tracks, and the detailed router still cleared it.
