signoff-2: the whole sign-off run on route-7, from a clean rebuild
==================================================================

``make signoff`` at commit 3695270 rebuilt the synthesized netlist and route-7 (its final netlist and DEF equal those of runs/route-7.rst byte for byte), ran the own checks (scan shift, unknown control outputs after reset, SLVT share, each with its bad cases failing) and the clock skew check on the routed layout (core skew 47.1 ps SS and 33.4 ps FF, port registers within 14.5 ps of their mean; CLOCK SKEW PASS at both corners), and then the whole sign-off run, in both modes (``func`` and ``shift``) at the slow, typical and fast corners, with power from the workload and the bump points of ``signoff/scb_slice.power.toml``::

    make signoff SIGNOFF_THREADS=3
    signoff run signoff/scb_slice.toml -j 3 --record --out build/signoff

The whole target took 4 h 43 min, nearly all of it in the sign-off command on three jobs; the timing audit took about 105 minutes in each mode. It ended with::

    SIGNOFF OPEN scb_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

It recorded its figures in runs/signoff.csv.
runs/signoff-1.rst is the earlier run on the same layout, which had not ended when it was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
     - Notes
   * - ``rebuilt``
     - N/A
     - 
     - no [[rebuilt]] view is listed
   * - ``lock``
     - PASS
     - 2 of 2
     -
   * - ``frozen``
     - N/A
     - 
     - the configuration freezes nothing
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
   * - ``antenna``
     - N/A
     - 
     - the kit has no antenna rules
   * - ``equiv``
     - PASS
     - 6 of 6
     - ``scan_en`` = 0, ``scan_out`` not compared
   * - ``crossings``
     - PASS
     - 5 of 5
     - ``shift`` not searched
   * - ``placement``
     - PASS
     - 4 of 4
     -
   * - ``grid``
     - PASS
     - 7 of 7
     -
   * - ``lvs``
     - PASS
     - 7 of 7
     - no LVS deck for ASAP7, see below
   * - ``rtl``
     - PASS
     - 6 of 6
     - ``scan_en`` = 0, ``scan_out`` not compared
   * - ``coverage``
     - PASS
     - 3 of 3
     -
   * - ``electrical``
     - PASS
     - 13 of 13
     -
   * - ``parasitics``
     - PASS
     - 3 of 3
     -
   * - ``slack``
     - PASS
     - 36 of 36
     - setup +1.2 ps at SS, hold +16.9 ps at FF
   * - ``corners``
     - PASS
     - 11 of 11
     - one set of RC rules for SS and FF
   * - ``bench``
     - PASS
     - 16 of 16
     -
   * - ``power``
     - PASS
     - 4 of 4
     - 259.5 mW
   * - ``macros``
     - PASS
     - 19 of 19
     -
   * - ``ir``
     - OPEN
     - 0 of 2
     - 5.95% on VDD and VSS; listed in signoff/pending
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
     - 183 of 915 windows, see below
   * - ``mutants``
     - PASS
     - 2 of 2
     - survivors 91 and 95 (control)
   * - ``exceptions``
     - PASS
     - 3 of 3
     -
   * - ``constrained``
     - PASS
     - 19 of 19
     -
   * - ``clocks``
     - PASS
     - 16 of 16
     -
   * - ``sdc``
     - PASS
     - 21 of 21
     -
   * - ``levels``
     - N/A
     - 
     - no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - PASS
     - 2 of 2
     - 4.0 accepts a cycle, hit latency 7
   * - ``faults``
     - N/A
     - 
     - no [[fault]] is listed for this run
   * - ``record``
     - N/A
     - 
     - 16 figures written to runs/signoff.csv

What failed
-----------

``ir`` (open: listed in signoff/pending)::

    fail drop/VDD: 5.9514 % (at most 3), 41.7 mV at g_bank[1].u_bank.u_mshr.u_table0.u_rf (143.06, 55.584)
    fail drop/VSS: 5.9513 % (at most 3), 41.7 mV at g_bank[0].u_bank.u_mshr.u_table1.u_rf (95.7, 38.016)

The eight worst nodes are the register files of the miss tables.
Sign-off gives each register file 8.58 mW: the Liberty view's 6.58 mW at the workload's activity and the limits' 2 mW per macro on top of it (its power note: "the power of ... is only what Liberty and power.macro_mw state").
The requirements ask for 6 mW per 256x256 macro and 2 mW per other macro in the IR analysis, so the check judges the register files at more than four times that power, and the data SRAMs at 9.4 mW instead of 6.
The dense power grid of runs/grid-1.rst met the limit in a trial layout (2.17% on VDD and 2.43% on VSS) at the power that sign-off gives; it is not the default yet, and this run judged route-7.

Not run or not judged
---------------------

- ``antenna``: the kit has no antenna rules.
- ``frozen`` and ``rebuilt``: the configuration freezes nothing and lists no rebuilt view.
- ``drc`` ran the deck on 183 of the die's 915 windows, and does not judge 124,663 markers in 15 rules that stock blocks break too.
- ``lvs``: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The SRAMs and register files are black boxes, taken as their LEF pins.
- ``equiv`` and ``rtl`` compared with ``scan_en`` = 0 and did not compare the 36 ``scan_out`` ports; the scan chains are flushed by ``make checks`` (runs/checks-1.rst).
- ``crossings`` did not search the ``shift`` mode, which only shifts the chains, and leaves Gray coding, pulse widths and the stability of crossing data to the bench.
- ``slack``: paths through the macros use their typical timing views at every corner.
- ``corners``: one set of RC rules serves the slow and the fast corner.
- ``power``: the activity comes from a run without cell delays, so glitch power is left out.
- ``mutants``: 17 mutants were set aside by rule without proof (a RAM's idle pins, unused reads, order of words, or scan mode). Two control mutants survive, 91 and 95; doc/plan.rst gives the reasons.
