signoff-3: the whole sign-off run on route-8, from a clean checkout
==================================================================

``make signoff`` ran in a fresh clone of commit c693118, whose build/ was a link to an empty folder::

    git clone . ../release && cd ../release && ln -s <empty folder> build
    make signoff SIGNOFF_THREADS=3
    signoff run signoff/scb_slice.toml -j 3 --record --out build/signoff

It synthesized the frozen RTL (the netlist equals the one of build/synth in the working tree byte for byte), laid out route-8 (its final netlist and DEF equal those of layout-n in runs/route-8.rst byte for byte), ran the own checks and the clock skew check on the routed layout, and then the whole sign-off run in both modes (``func`` and ``shift``) at the slow, typical and fast corners.

The whole target took 5 h 11 min, nearly all of it in the sign-off command on three jobs. It ended with::

    SIGNOFF PASS scb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It recorded its figures in runs/signoff.csv.
The machine's memory in use, sampled every minute, peaked at 30.5 GB of 47 GB, with trial layouts and partial sign-off runs beside it, so three jobs leave room; four were not tried.

The clone stood where no locked limits lay beside it, so ``lock`` had nothing to compare and was not applicable there.
The same commit, checked out beside the locked limits, passed it alone::

    signoff run signoff/scb_slice.toml --only lock --out ...
    PASS  lock         2 of 2 items passed, 0 s

Own checks and clock skew
-------------------------

::

    SCAN PASS 36 chains, 1115 cycles
    XPROP PASS 7 control outputs known in 763 samples
    VT PASS SLVT share 4.21%, limit 28%          (synthesized)
    VT PASS SLVT share 7.33%, limit 28%          (routed)
    core_clk   registers  27483  latency  574.6 to  624.6 ps  mean  602.0  skew  50.0 ps     (SS)
    core_clk   port registers  3428  ... farthest from the mean +17.0 ps                     (SS)
    core_clk   registers  27483  latency  350.7 to  388.7 ps  mean  369.0  skew  38.0 ps     (FF)
    CLOCK SKEW PASS

Each own check's bad cases failed as they must (one chain tied and one bypassed, an unreset register, an SLVT share of 30%).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items, or the reason
   * - ``frozen``
     - N/A
     - the configuration freezes nothing
   * - ``rebuilt``
     - N/A
     - no [[rebuilt]] view is listed
   * - ``lock``
     - N/A
     - no locked limits beside the clone to compare with
   * - ``size``
     - PASS
     - 2 of 2 items passed
   * - ``design``
     - PASS
     - 14 of 14 items passed
   * - ``structure``
     - PASS
     - 7 of 7 items passed
   * - ``equiv``
     - PASS
     - 6 of 6 items passed
   * - ``crossings``
     - PASS
     - 5 of 5 items passed
   * - ``lvs``
     - PASS
     - 7 of 7 items passed
   * - ``antenna``
     - N/A
     - the kit has no antenna rules
   * - ``placement``
     - PASS
     - 4 of 4 items passed
   * - ``grid``
     - PASS
     - 7 of 7 items passed
   * - ``coverage``
     - PASS
     - 3 of 3 items passed
   * - ``bench``
     - PASS
     - 16 of 16 items passed
   * - ``rtl``
     - PASS
     - 6 of 6 items passed
   * - ``power``
     - PASS
     - 4 of 4 items passed
   * - ``electrical``
     - PASS
     - 13 of 13 items passed
   * - ``parasitics``
     - PASS
     - 3 of 3 items passed
   * - ``slack``
     - PASS
     - 36 of 36 items passed
   * - ``corners``
     - PASS
     - 11 of 11 items passed
   * - ``macros``
     - PASS
     - 19 of 19 items passed
   * - ``ir``
     - PASS
     - 2 of 2 items passed
   * - ``routing``
     - PASS
     - 5 of 5 items passed
   * - ``gatesim``
     - PASS
     - 24 of 24 items passed
   * - ``drc``
     - PASS
     - 3 of 3 items passed
   * - ``mutants``
     - PASS
     - 2 of 2 items passed
   * - ``exceptions``
     - PASS
     - 3 of 3 items passed
   * - ``constrained``
     - PASS
     - 19 of 19 items passed
   * - ``clocks``
     - PASS
     - 16 of 16 items passed
   * - ``sdc``
     - PASS
     - 21 of 21 items passed
   * - ``levels``
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - PASS
     - 3 of 3 items passed
   * - ``faults``
     - N/A
     - no [[fault]] is listed for this run
   * - ``record``
     - N/A
     - 16 figures were written to runs/signoff.csv, not compared

Figures
-------

::

    figures: bench_accepts_per_cycle=4 bench_quadrant_accepts_per_cycle=4 bench_hit_latency_cycles=7 synth_cells=1.0644e+05 die_area_um2=85903 core_area_um2=82699 cell_area_um2=22534 wire_length_um=1.5832e+06 power_mw=260.33 period_ns=0.8333 setup_slack_ns=0.0018 hold_slack_ns=0.015979 timed_endpoints=1.3014e+05 exceptions=12 excepted_endpoints=1384 max_delays_ns=0.8

Slack from both timers on the same layout, setup at SS:

.. list-table::
   :header-rows: 1

   * - Timer
     - Worst setup (ps)
     - Path
   * - Sign-off, ``func`` at SS
     - +1.8
     - ``scan_in[12]`` to port 7's ``skid1[9]/SI``
   * - Flow, one corner, port delays as sign-off reads them (CI's layout gate)
     - +4.1
     - ``req_addr[114]`` to port 2's ``skid0[39]``
   * - Flow, both corners, as the repair stages read it
     - -63.4
     - ``core_rst_n`` to the east ports, read with the reference pin's early arrival (tools/README.rst, Timer)

The static drop was 2.41% on VDD (16.9 mV at ``g_bank[0].u_bank.u_mshr.u_table0.u_rf``) and 2.60% on VSS (18.2 mV at a clock buffer beside bank 2's subentry store), against 5.95% on both rails on route-7.

``drc`` ran the deck on 183 of the die's 915 windows, as it samples them, with the markers of the 15 rules that stock blocks break too left unjudged, as on route-7.

Not checked
-----------

- ``lock`` in this run, for the reason above.
- ``rebuilt`` and ``frozen``: the configuration at c693118 listed no hand-off view and froze nothing. The views were committed afterwards, and ``rebuilt`` passed on them alone.
- ``levels``, ``faults`` and ``antenna`` had nothing to judge, and ``record`` wrote the figures without comparing them, as a ``--record`` run does.
