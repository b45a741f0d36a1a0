b0-power-0: where B0's power goes
=================================

We split B0's power at the sign-off workload by class, by unit and by kind of cell, to choose the changes of release 1.1 largest first.
The figures come from the power check of B0's release run (b0-signoff-1, sign-off run at 8a7ac96 on layout b0-route-5; its table of power per instance and its report).
scripts/power_breakdown made the tables below, and its totals equal the report's to 0.001 mW in every class (power, internal, switching, leakage, clock, sequential, combinational, macro)::

    scripts/power_breakdown <run>/power/instances.tsv --layout <layout>/6_final.def \
      --lib <run>/power/macro0.lib ... --lib <run>/power/macro3.lib --report <run>/report.json \
      --limits signoff/scb_slice.limits.toml --activity <run>/activity/activity.tcl

The table of power per instance holds only Liberty power.
Sign-off adds the specification's fixed figure for IR analysis (6 mW for each data SRAM and 2 mW for each other macro, 80 mW in all) on top, and that part stays.

Power by class (mW)
-------------------

======================================  ======  ========  =========  =======  ======  =======
Class                                    Cells  Internal  Switching  Leakage   Fixed    Total
======================================  ======  ========  =========  =======  ======  =======
fakeram7_128x64 (4), clock pins              4    12.902      0.000    0.000           12.902
fakeram7_128x64 (4), rest of Liberty               0.002      0.016    0.516            0.533
fakeram7_128x64 (4), fixed figure                  0.000      0.000    0.000   8.000    8.000
fakeram7_256x256 (8), clock pins             8    25.803      0.000    0.000           25.803
fakeram7_256x256 (8), rest of Liberty              0.058      0.400    1.031            1.489
fakeram7_256x256 (8), fixed figure                 0.000      0.000    0.000  48.000   48.000
fakeregfile_32x46 (8), clock pins            8    51.607      0.000    0.000           51.607
fakeregfile_32x46 (8), rest of Liberty             0.003      0.001    1.031            1.035
fakeregfile_32x46 (8), fixed figure                0.000      0.000    0.000  16.000   16.000
fakeregfile_64x64 (4), clock pins            4    25.803      0.000    0.000           25.803
fakeregfile_64x64 (4), rest of Liberty             0.001      0.000    0.516            0.517
fakeregfile_64x64 (4), fixed figure                0.000      0.000    0.000   8.000    8.000
macros                                      24   116.178      0.417    3.094  80.000  199.689
flip-flops                               30977    28.412      1.552    0.011           29.975
clock tree                                2016     6.323      9.195    0.002           15.519
clock gates                                 47     0.031      0.004    0.000            0.035
hold buffers                             35027     1.279      0.588    0.012            1.880
other repair buffers                     19123     1.082      6.880    0.049            8.010
logic                                    78084     1.988      5.016    0.079            7.083
taps and fill                           229162     0.000      0.000    0.000            0.000
total                                   394460   155.293     23.653    3.245  80.000  262.191
======================================  ======  ========  =========  =======  ======  =======

The macros' clock pins draw 116.2 mW of the macros' 119.7 mW of Liberty power.
In the placeholder views each clock pin takes 1.345 pJ at every rising and every falling edge whether or not the macro is accessed, 3.23 mW a pin at 1.2 GHz, and the register files have two pins each.
In the workload the register files are read in 1.6% of cycles and written in 0.2 to 0.5%, the data SRAMs are enabled in about 45% and the tags in about 90%.

Cells by kind (mW, standard cells only)
---------------------------------------

====================  =================================  ======  ========  =========  =======  ======  =======
Kind                  Origin                              Cells  Internal  Switching  Leakage   Total  Share %
====================  =================================  ======  ========  =========  =======  ======  =======
flip-flops            all                                 30977    28.412      1.552    0.011  29.975     48.0
clock tree            tree builder (clkbuf)                1622     5.000      8.086    0.001  13.087     20.9
clock tree            balance delays (clock_balance)        348     1.066      0.330    0.001   1.397      2.2
clock tree            macro clock buffers (clock_macro)      24     0.061      0.534    0.000   0.595      1.0
clock tree            trunk buffers (clock_trunk)            22     0.196      0.245    0.000   0.441      0.7
clock tree            all                                  2016     6.323      9.195    0.002  15.519     24.8
clock gates           synthesis                              34     0.023      0.004    0.000   0.027      0.0
clock gates           regional copies (clock_gate_copy)      13     0.008      0.001    0.000   0.008      0.0
clock gates           all                                    47     0.031      0.004    0.000   0.035      0.1
hold buffers          all                                 35027     1.279      0.588    0.012   1.880      3.0
other repair buffers  rebuffering (rebuffer)              16360     0.684      5.709    0.041   6.434     10.3
other repair buffers  port buffers (input, output)         2323     0.295      0.632    0.006   0.933      1.5
other repair buffers  slew and load repair (load_slew)      440     0.103      0.538    0.001   0.643      1.0
other repair buffers  all                                 19123     1.082      6.880    0.049   8.010     12.8
logic                 synthesis                           76540     1.902      4.778    0.069   6.750     10.8
logic                 setup repair remaps (remap)           988     0.081      0.228    0.008   0.317      0.5
logic                 scan-out inverters (scan_out_inv)       7     0.001      0.009    0.000   0.010      0.0
logic                 reset spine (reset_spine)              42     0.004      0.002    0.001   0.006      0.0
logic                 tie cells                             507     0.000      0.000    0.000   0.000      0.0
logic                 all                                 78084     1.988      5.016    0.079   7.083     11.3
taps                  all                                  8204     0.000      0.000    0.000   0.000      0.0
fill and decap        all                                220958     0.000      0.000    0.000   0.000      0.0
standard cells        all                                394436    39.114     23.236    0.152  62.502    100.0
====================  =================================  ======  ========  =========  =======  ======  =======

The four banks are within 0.03 mW of each other at 52.4 mW each (tag 5.4, data halves 18.8, miss tables 17.8, subentry store 8.7, stash 0.27, bank pipeline 1.4).
Outside the banks the request ports draw 3.8 mW, the request crossbar 4.9, the response crossbar 8.5, the AXI4 read side 2.0 and the configuration 0.9.
32.5 mW belongs to cells whose names carry no hierarchy: the clock tree, the repair buffers and the numbered cells of synthesis.
A0 (signoff-4, route-8) adds up the same way at 260.3 mW, and B0 is 1.9 mW above it, mostly in flip-flops (+1.0) and the clock tree (+0.7).

Choices
-------

- Macro clock gates, worth about 90 mW in the workload's hit stream: each macro clock port clocked only in the cycles that access it (doc/plan.rst, Macro clock gates). The saving rests on the placeholder views' clock-pin energy.
- Clock gating of the 10,666 ungated flip-flops that already have an enable in synthesis (15.8 mW between them), a further 10 to 12 mW and part of the tree's 13.1 mW. Not started.
- Hold buffers draw only 1.9 mW for their 35,027 cells, and the other repair buffers 8.0 mW, mostly the switching of the long wires that they drive, so the hold and sizing work of release 1.1 is worth a few mW at most.
