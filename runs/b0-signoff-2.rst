b0-signoff-2: release 1.1 of B0, with the macro clock gates
===========================================================

Release 1.1 of B0 is the stash revision of release 1.0 with the macro clock gates (eco/b0_rtl_macro_clocks.patch; Fairway-SCB slice, Macro clock gates (B0)) and the layout settings of run b0-power-5 as B0's own: each gate an ``ICGx5`` at its macro's clock pin in the macro's place in the tree, the scan chains stitched again by clock leaf after the tree, and hold repaired 5 ps over the limit (Makefile, ``B0_CLOCK_SETTINGS``).
A0 is release 1.0's, unchanged.

Builds
------

- The working tree at cd48788 (``make b0-built``, 6 min 52 s with an existing A0 floorplan): synthesis, layout from A0's floorplan, own checks, clock skew and hand-off views. Its views were committed in 335169e.
- A clean clone of cd48788 beside the locked limits, with build/ a link to an empty folder and an empty HOME (``make a0-built``, then ``make b0-built``). B0's synthesized netlist and final netlist and DEF equal the working tree's byte for byte, and the hand-off views equal the committed views/b0.
- A clean clone of eaad0bc, the release commit, beside the locked limits with an empty build folder and an empty HOME (``make synth layout-final``, 3 min 40 s): A0's synthesized netlist, final netlist and final DEF equal release 1.0's byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Equal to
   * - A0 synthesized netlist
     - ``9fae1f74f0f02d6c6d0fcb01443032530d5747f03a5262edf3843c5025a0a568``
     - the synthesis of release 1.0 (8a7ac96), built again in a worktree of that commit
   * - A0 final netlist (route-8)
     - ``b390ea5b6f77f0be3ca978ed61633266b49a38d3d07363f2523b0031534a9d04``
     - release 1.0's (runs/signoff-5.rst)
   * - A0 final DEF (route-8)
     - ``153d9cf57d0926f68ce49b33fd29b02e9d7204ada3f612f07ca7076a50253d65``
     - release 1.0's (runs/signoff-5.rst)
   * - B0 synthesized netlist, release 1.1
     - ``fd38765eb7e44d9b...``
     - the working tree's and the clone's
   * - B0 final netlist, release 1.1
     - ``ed4b163f9921acdf...``
     - the working tree's and the clone's
   * - B0 final DEF, release 1.1
     - ``54f959f8fe0f397c...``
     - the working tree's and the clone's

Own checks and clock skew (``make b0-built`` at cd48788)
--------------------------------------------------------

::

    SCAN PASS 36 chains, 1140 cycles
    XPROP PASS 7 control outputs known in 763 samples           (RTL and synthesized netlist)
    VT PASS SLVT share 3.06%, limit 28%                          (synthesized)
    VT PASS SLVT share 9.57%, limit 28%                          (routed)
    all four bad cases failed as expected
    core_clk   registers  28263  latency  539.6 to  576.3 ps  mean  555.3  skew  36.6 ps          (SS)
    core_clk   port registers  3428  ... farthest from the mean -12.7 ps                          (SS)
    core_clk   registers  28263  latency  331.3 to  358.8 ps  mean  340.9  skew  27.4 ps          (FF)
    core_clk   port registers  3428  ... farthest from the mean +10.9 ps                          (FF)
    CLOCK SKEW PASS

CI's test command passed 28 of 28 steps in 585 s on a clean clone of c902887 with an empty HOME. B0's lanes now build, prove and test the gates: synthesis and its proof, the bench, the lockstep run against A0, the gate bench (``make b0-gate-bench``), the layout, its gate and the proof of the routed netlist.

Recording run
-------------

The figures of runs/signoff.csv come from one run of the checks that give them, on the working tree's build of 335169e::

    signoff run signoff/scb_slice_b0.toml -j 3 --record --out build/b0/so-record \
      --only lock,design,bench,size,structure,equiv,rtl,crossings,frozen,placement,macros,grid,routing,parasitics,corners,slack,electrical,power,ir,lvs,rebuilt,goals,record

It ended ``SIGNOFF PARTIAL`` with 22 checks passed in 38 min and wrote 14 figures (committed in eaad0bc).
A whole recording run would have taken about 2 h 40 min, and with the release run after it the two would not have fitted into the time left for this release, so the long checks (``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``drc``, ``gatesim``, ``mutants``, ``coverage``) were left to the whole release run.
They give four figures (``timed_endpoints``, ``exceptions``, ``excepted_endpoints``, ``max_delays_ns``), which stay as release 1.0 recorded them; the release run's ``record`` check compares them within 2%.
Beside the recording run, ``--only clocks,sdc,constrained,exceptions -j 2`` on the same build passed all four checks (16, 21, 19 and 3 items) in 2 h 2 min, the first time that sign-off's clocks audit ran to its end on a layout with the macro gates. It read 133,339 timed endpoints against the recorded 133,213 (0.09% more), a clock skew of 45.4 ps and a port skew of 17.8 ps.

Release run
-----------

eaad0bc adds the recorded figures to runs/signoff.csv and changes nothing that B0's build reads, so the clone's build of cd48788 was judged after ``git reset --hard`` to eaad0bc::

    make b0-signoff-run SIGNOFF_ARGS=--release SIGNOFF_THREADS=3
    signoff run signoff/scb_slice_b0.toml -D b0=build/b0 -j 3 --out build/b0/signoff --release

It ran from 12:08 to 14:29 UTC (2 h 21 min) and ended::

    SIGNOFF PASS scb_slice-b0: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict, items, seconds from the start
   * - lock, rebuilt, size, structure, design, frozen
     - PASS: 2, 5, 2, 7, 14, 4 items; 1 to 342 s
   * - crossings, lvs, equiv, grid, placement, rtl
     - PASS: 5, 7, 6, 7, 4, 6 items; 622 to 1,717 s
   * - bench, coverage, power, electrical, parasitics, slack, corners
     - PASS: 16, 3, 4, 13, 3, 36, 11 items; 2,034 to 2,215 s
   * - ir, macros, routing, gatesim
     - PASS: 2, 19, 5, 24 items; 2,501 to 3,486 s
   * - mutants
     - PASS, 2 of 2 items, 5,655 s: 30 of 30 caught over all modules, and 17 of 20 in control logic (85%, at least 70%)
   * - drc
     - PASS, 3 of 3 items, 5,683 s; 183 of the die's 915 windows, 136,505 markers in 14 stock classes not judged
   * - exceptions, constrained, clocks, sdc
     - PASS: 3, 19, 16, 21 items; 8,459 to 8,462 s
   * - goals
     - PASS, 4 of 4 items, ``power_mw`` 170.97 (at most 236) among them
   * - record
     - PASS, 20 of 20 items; ``timed_endpoints`` 133,339 against the recorded 133,213, within its 2%
   * - antenna, levels, faults
     - N/A: the kit has no antenna rules; no macro is a hardened block; no [[fault]] is listed

Excerpt of its report (figures, as printed by report.json)::

    power_mw=170.97 setup_slack_ns=0.01691 hold_slack_ns=0.008483 ir_drop_pct=1.4289
    drop/VDD 1.3157 % (at most 3), 9.21 mV at g_bank[0].u_bank.u_tag.u_ram
    drop/VSS 1.4289 % (at most 3), 10 mV at g_bank[2].u_bank.u_tag.u_ram
    clock_skew_ns=0.045431 port_skew_ns=0.017777 utilisation_pct=57.6 placed_cells=142701
    synth_cells=109515 timed_endpoints=133339 router_violations=0
    goals: power_mw 170.97 (at most 236); bench_accepts_per_cycle 4 (at least 4); bench_hit_latency_cycles 7 (at most 7)

From its report: setup +16.9 ps at SS, hold +8.5 ps at FF (worst hold in the functional and the shift mode on a scan input of a subentry slot register), static drop 1.32% on VDD (at bank 0's tag SRAM) and 1.43% on VSS (at bank 2's tag SRAM), power 171.0 mW, clock skew 45.4 ps, port skew 17.8 ps, utilization 57.6%, 142,701 placed cells.

Mutants
~~~~~~~

Three control mutants survived the draw:

- 91, in the crossing FIFO's clear (``scb_async_fifo.v``), as in release 1.0; ``make mutant-bench MUTANT=91`` catches it.
- 97, ``~core_end_rst`` stuck at 1 in the AXI4 read side's FIFO read (``scb_axi_rd.v``), the term that release 1.0's draw numbered 95; ``make mutant-bench MUTANT=95`` catches it.
- 94, ``retry_pending`` stuck at 1 in the term ``held_valid && retry_pending`` of bank 0's miss-table read gate register (``table_read_open``). It keeps the gate open while an entry is held with no retry pending, which costs power and changes no function. A scratch copy of B0's tree with that change passed the unit bench of the gates in all four runs (``stress`` and ``random`` at ``LIMIT`` 4 and 0), so no test of the project catches it yet. It is the case that the plan lists under Macro clock gates (B0), Open points: a gate register that opens more often than its rule while the miss unit works.

One mutant, the data gate's enable held at 1 in bank 2, was set aside by the check, and one was proved equivalent.

Before and after
----------------

B0 of release 1.0 is b0-route-5, judged in b0-signoff-1. Release 1.1's figures are from the recording run and the own checks above; its layout has the figures of run b0-power-5 in every row.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, release 1.0
     - B0, release 1.1
   * - Synthesized cells (sign-off's count)
     - 109,886
     - 109,515
   * - Placed cells, taps and fill left out
     - 165,274
     - 142,701
   * - Hold buffers
     - 35,027
     - 14,282
   * - Other repair buffers
     - 19,123
     - 17,024
   * - Sign-off setup at SS (ps)
     - +6.7
     - +16.9
   * - Sign-off hold at FF (ps)
     - +16.2
     - +8.5
   * - Core clock skew, SS / FF (ps), own check
     - 41.0 / 31.4
     - 36.6 / 27.4
   * - Port registers from their mean, SS / FF (ps)
     - -16.1 / -14.9
     - -12.7 / +10.9
   * - SLVT share, synthesized / routed
     - 5.28% / 6.58%
     - 3.06% / 9.57%
   * - Global route overflow, last pass
     - 2 tracks
     - 2 tracks on 2 gcell edges
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 59.2%
     - 57.6%
   * - Wire length (m)
     - 1.616
     - 1.570
   * - Static drop, VDD / VSS
     - 2.41% / 2.99%
     - 1.32% / 1.43%
   * - Power at the workload (mW)
     - 262.19
     - 170.97

Power by class, in mW, split by scripts/power_breakdown from the power check's table, whose totals it equals in every class. A0's is from ``signoff run signoff/scb_slice.toml --only power`` on the clean build of eaad0bc, which gave release 1.0's 260.3 mW; B0's release 1.0 column is run b0-power-0's.

.. list-table::
   :header-rows: 1

   * - Class
     - A0, release 1.0
     - B0, release 1.0
     - B0, release 1.1
   * - Macros, clock pins
     - 116.2
     - 116.2
     - 26.3
   * - Macros, rest of Liberty
     - 3.5
     - 3.5
     - 3.5
   * - Macros, fixed figure for IR analysis
     - 80.0
     - 80.0
     - 80.0
   * - Flip-flops
     - 29.0
     - 30.0
     - 30.1
   * - Clock tree and clock gates
     - 14.8
     - 15.6
     - 14.9
   * - Hold buffers
     - 1.7
     - 1.9
     - 1.1
   * - Other repair buffers
     - 8.2
     - 8.0
     - 7.7
   * - Logic
     - 6.9
     - 7.1
     - 7.4
   * - Total
     - 260.3
     - 262.2
     - 171.0
   * - Internal / switching / leakage
     - 154.0 / 23.1 / 3.3
     - 155.3 / 23.7 / 3.2
     - 65.0 / 22.6 / 3.3

The macro gates take 89.9 mW off the macros' clock pins: the tags stay ungated (12.9 mW), the data SRAMs' pins fall from 25.8 to 11.7 mW and the register files' from 77.4 to 1.7 mW.
The smaller hold repair takes 0.8 mW, since hold buffers drew only 1.9 mW to begin with.
The saving rests on the placeholder views' clock-pin energy (Fairway-SCB slice, Macro clock gates (B0), Saving).

Two further DRC draws (seeds 11 and 12) on the same GDS passed with no violation, and with the release run's draw they covered 387 of the die's 915 windows (runs/drc-1.rst, B0 of release 1.1).

.. image:: b0-11-route.png
   :width: 800

The routed layout of release 1.1, drawn from its final DEF by ``make layout-images LAYOUT_WORK=build/b0/layout``; its global route congestion is runs/b0-11-congestion-route.png.

Not tried
---------

Threshold and size recovery in the ECO stage was not tried: the standard cells leak 0.22 mW at sign-off's TT corner, and release 1.1 is 65 mW under the goal of 236 mW without it.
