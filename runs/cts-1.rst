cts-1: clock trees with own trunks
==================================

We built the clock trees on the placed synth-1 netlist as resynthesized from the committed RTL (107,729 cells, 29,008 flops) with ``make layout-cts`` and measured them with ``make layout-skew``, eight threads.
The constraints were those with the layout relaxation on ``scan_en``.
Five versions of the tree stage were tried in turn. Each took about two minutes, and the last is the flow's.

Trunks and taps
---------------

The ``core_clk`` trunk runs from the west pin along the band to the middle of the length and splits to four taps, each at the centre of its bank region's sinks.
The regions are not equal, because the two inner ones hold the crossbars and the AXI side as well as their banks.

.. list-table::
   :header-rows: 1

   * - Tap
     - Place (um)
     - Sinks
   * - 0
     - 101.6, 94.5
     - 2,039
   * - 1
     - 200.4, 108.0
     - 5,372
   * - 2
     - 389.7, 111.0
     - 5,258
   * - 3
     - 505.4, 92.7
     - 1,935
   * - ``fabric_clk``
     - 303.8, 16.0
     - 385

The trunks hold 22 ``BUFx16f``. The builder then ran on the five taps and the 33 gated nets.

Cause and fix
-------------

The first tree failed the skew check by far::

    core_clk   registers  26295  latency  371.1 to  645.9 ps  mean  483.3  skew 274.8 ps
    core_clk   port registers  3473  latency  372.3 to  429.8 ps  spread  57.6  farthest from the mean -111.1 ps
    FAIL core_clk skew 274.8 ps is over 60 ps

The builder balances each listed net on its own.
Its report gave the bank trees 137 to 199 ps (depth 3 or 4, by sink count), and the gated nets 126 to 233 ps, with each gate hanging on a leaf of its tap tree.
So the gated registers came last, and the port registers, which are never gated, sat well before the mean.
Listing the gated nets ahead of the taps changed nothing.

We added ``clock_balance.tcl``, which moves every late clock gate up to its tap net and then puts delay buffers at the root of every early branch, one a round, timed at the slow corner.
On the first try the gates could move to any level of the tap tree, and a delay in front of a tap's tree then also delayed the gates beneath it. The rounds chased each other up to 121 buffers and 788 ps.
Gates now go to the tap net or stay where they are, and taps are balanced before gates, which converged in one pass.

With the branches balanced, the skew was still 178.5 ps at SS.
The latest registers were those on leaves that had also received a macro clock pin: at 25 fF a pin loads a leaf as much as its registers do.
Each macro now has a buffer of its own one level above the leaf, and a macro that is late moves its buffer up a level at a time.
The register files, with two clock pins on one buffer, came 50 to 70 ps late before that last step and cost a -20 ps path from their read data (``runs/route-1.rst``).

.. list-table::
   :header-rows: 1

   * - Tree
     - Core skew SS / FF (ps)
     - Port registers from the mean, SS (ps)
     - Hold buffers at the tree
   * - Builder alone
     - 274.8 / 154.4
     - -111.1
     - not repaired
   * - Branches balanced, macros on leaves
     - 178.5 / 84.6
     - -12.3
     - 27,071
   * - Macro buffers above the leaves
     - 31.8 / 30.1
     - -11.9
     - 27,071
   * - Data SRAMs one level earlier
     - 43.7 / 31.5
     - +26.4
     - 23,483
   * - Final flow, after routing (route-2, extracted)
     - 36.0 / 30.7
     - +17.6
     - 15,726

The hold buffers go mostly to the scan inputs (8,730 chains of buffers on ``SI``), the data inputs of the flops (3,312) and the SRAM inputs, which need 50 ps of hold.
Clocking the data SRAMs one level earlier cut 3,600 of them, and their write data kept 31 ps of setup slack at global route.

The skew check on bad inputs
----------------------------

``scripts/clock_skew`` failed the first tree above, and it fails the placed database, whose clocks have no tree::

    FAIL 14956 registers are clocked straight from a port, with no tree
    FAIL core_clk skew 63160.4 ps is over 60 ps
    CLOCK SKEW FAIL

Not checked
-----------

- The builder's ``-max_skew 30`` was not varied, since the balancing sets the skew between branches.
- Latency is large (about 500 ps at SS, 325 ps at FF) because every branch waits for the slowest gated one. We did not try stronger clock gates, which the platform bars.
- The tree was judged at SS and FF only.
