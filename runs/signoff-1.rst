signoff-1: the whole sign-off run on route-7
============================================

We ran the sign-off command once over everything, in both modes (``func`` and ``shift``) at the slow, typical and fast corners, on the routed layout of route-7 (RTL 6b9596a, flow of 4986f65, in a work folder of its own), with power from the workload run and the bump points of ``signoff/scb_slice.power.toml``::

    signoff run signoff/scb_slice.toml -D layout=build/layout-c/results/asap7/scb_slice/base -j 3 --record --out build/signoff-final

This record was written 3 h 7 min into the run, on three jobs. By then 23 checks had ended and the rest were still running behind the timing audit of the ``shift`` mode at SS, which had taken 104 minutes in ``func``: ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record``.
Their verdicts are not known here, and ``runs/signoff.csv`` is not written yet, because the run writes it at its end.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
     - Notes
   * - ``lock``
     - PASS
     - 2 of 2
     - 
   * - ``size``
     - PASS
     - 2 of 2
     - 
   * - ``design``
     - PASS
     - 14 of 14
     - 
   * - ``structure``
     - PASS
     - 7 of 7
     - 19 constant outputs and 49 unread inputs, all listed
   * - ``crossings``
     - PASS
     - 5 of 5
     - ``shift`` not searched
   * - ``equiv``
     - PASS
     - 6 of 6
     - ``scan_en`` = 0, ``scan_out`` not compared
   * - ``placement``
     - PASS
     - 4 of 4
     - 
   * - ``lvs``
     - PASS
     - 7 of 7
     - no LVS deck for ASAP7, see below
   * - ``rtl``
     - PASS
     - 6 of 6
     - 
   * - ``grid``
     - PASS
     - 7 of 7
     - 
   * - ``coverage``
     - PASS
     - 3 of 3
     - 
   * - ``parasitics``
     - PASS
     - 3 of 3
     - 
   * - ``electrical``
     - PASS
     - 13 of 13
     - 
   * - ``slack``
     - FAIL
     - 36 of 37
     - every timing item passed, see below
   * - ``corners``
     - PASS
     - 11 of 11
     - one set of RC rules for SS and FF
   * - ``power``
     - PASS
     - 4 of 4
     - 
   * - ``bench``
     - PASS
     - 16 of 16
     - 
   * - ``ir``
     - FAIL
     - 0 of 2
     - 5.95% on VDD and VSS
   * - ``macros``
     - PASS
     - 19 of 19
     - 
   * - ``routing``
     - PASS
     - 5 of 5
     - 
   * - ``gatesim``
     - PASS
     - 24 of 24
     - 
   * - ``drc``
     - PASS
     - 3 of 3
     - 
   * - ``mutants``
     - PASS
     - 2 of 2
     - 
   * - ``antenna``
     - N/A
     - 
     - no antenna rules
   * - ``frozen, rebuilt``
     - N/A
     - 
     - nothing frozen or rebuilt

What failed
-----------

``ir``::

    fail drop/VDD: 5.9514 % (at most 3), 41.7 mV at g_bank[1].u_bank.u_mshr.u_table0.u_rf (143.06, 55.584)
    fail drop/VSS: 5.9513 % (at most 3), 41.7 mV at g_bank[0].u_bank.u_mshr.u_table1.u_rf (95.7, 38.016)

The total power on VDD is 259 mW and the average drop 5.25 mV (0.75%).
The eight worst nodes are the register files of the miss tables (6.08 x 16.8 um, 2 mW each), 36 to 42 mV down, and the next are the cells in the short rows beside them, about 25 mV (3.5%) down.
A trial with twice the M5 straps over the core and over the macros reached 4.85% (VDD) and 4.90% (VSS), still at those register files, so the way into the register files' M4 rails sets the drop, and the grid over them needs more than density (runs/route-7.rst).
The miss stands in ``signoff/pending``.

``slack`` failed on one item alone, the pending row that listed the reset paths at the time: sign-off found nothing failing under it, and all 36 timing items passed.
The worst setup path at SS in ``func`` is +1.2 ps (``req_addr[72]`` to a register of port 1).
The row has been taken out, and a run of ``slack`` alone afterwards passed all 36 items, with setup +1.2 ps and hold +16.9 ps as its figures::

    PASS  slack        36 of 36 items passed, 1819 s
    figures: period_ns=0.8333 setup_slack_ns=0.00118 hold_slack_ns=0.016949

Not run or not judged
---------------------

- ``antenna``: the kit has no antenna rules.
- ``frozen`` and ``rebuilt``: the configuration freezes nothing and lists no rebuilt view.
- ``lvs``: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The SRAMs and register files are black boxes, taken as their LEF pins.
- ``crossings`` did not search the ``shift`` mode, which only shifts the chains, and leaves Gray coding, pulse widths and the stability of crossing data to the bench.
- Power and IR drop take the macros' power only from their Liberty views and ``power.macro_mw``, which sign-off adds to Liberty's figure (runs/signoff-2.rst), and the activity comes from a run without cell delays, so glitch power is left out.
