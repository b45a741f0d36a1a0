drc-1: further DRC draws on the release layouts
================================================

Sign-off's ``drc`` check runs the kit's deck on 183 of the die's 915 windows of 10 um, drawn by its seed, so each release run checked a fifth of each revision's GDS.
The check ran alone with four other seeds on each revision's release GDS, the one that the release runs of 8a7ac96 judged (runs/signoff-4.rst, runs/b0-signoff-1.rst), from clean clones of that commit with the release builds::

    signoff run signoff/scb_slice.toml --only drc --seed N --out build/drc-seedN -j 4
    signoff run signoff/scb_slice_b0.toml --only drc --seed N --out build/drc-seedN -j 4

Every draw passed with no violation.
The stock markers are those in the rule classes that the kit's own blocks break too, which sign-off counts and does not judge.

.. list-table::
   :header-rows: 1

   * - Revision
     - Draw
     - Verdict
     - Windows
     - Violations
     - Stock markers (rule classes)
     - Time (s)
   * - A0
     - release run, default seed
     - pass
     - 183
     - 0
     - 139,381 (14)
     - 4,989
   * - A0
     - seed 11
     - pass
     - 183
     - 0
     - 144,323 (14)
     - 2,903
   * - A0
     - seed 12
     - pass
     - 183
     - 0
     - 137,051 (14)
     - 2,236
   * - A0
     - seed 13
     - pass
     - 183
     - 0
     - 142,128 (14)
     - 1,878
   * - A0
     - seed 14
     - pass
     - 183
     - 0
     - 138,851 (14)
     - 1,781
   * - B0
     - release run, default seed
     - pass
     - 183
     - 0
     - 139,755 (14)
     - 6,211
   * - B0
     - seed 11
     - pass
     - 183
     - 0
     - 145,316 (15)
     - 2,905
   * - B0
     - seed 12
     - pass
     - 183
     - 0
     - 136,946 (14)
     - 2,240
   * - B0
     - seed 13
     - pass
     - 183
     - 0
     - 141,852 (15)
     - 1,904
   * - B0
     - seed 14
     - pass
     - 183
     - 0
     - 136,311 (15)
     - 1,821

The draws overlap, so five of them covered about half of each die.
scripts/drc_windows counts the windows of each draw from the clipped GDS files that the check leaves:

.. list-table::
   :header-rows: 1

   * - Draws
     - A0 windows checked
     - B0 windows checked
   * - release run
     - 183 (20.0%)
     - 183 (20.0%)
   * - and seed 11
     - 300 (32.8%)
     - 302 (33.0%)
   * - and seed 12
     - 385 (42.1%)
     - 390 (42.6%)
   * - and seed 13
     - 437 (47.8%)
     - 442 (48.3%)
   * - and seed 14
     - 477 (52.1%)
     - 480 (52.5%)

Each new draw added fewer new windows than the last (117, 85, 52 and 40 on A0), so the draws are not uniform over the die, and 438 of A0's windows and 435 of B0's have not been checked by any run.

One stock marker
----------------

B0's draws 11, 13 and 14 hold a marker of a fifteenth stock class, ``GATE.ACTIVE.S.4``, at (13.753, 136.107) to (13.758, 136.188) um, in the top row at the west end.
It lies 27 nm above the row boundary at y = 136.08 um, inside ``AO211x2_ASAP7_75t_SL`` (``remap64751``, placed N at x = 13.662 um) and over ``INVx1_ASAP7_75t_L`` (``_120623_``, placed FS in the row below), where an SLVT cell abuts an LVT cell across the rail.
The marker is in the kit's cells as placed side by side in legal rows, not in any routed wire, and sign-off takes its class as one that stock blocks break too, so it is listed here and was not changed.
Moving either cell would change B0's released database, whose netlist and DEF rebuild byte for byte.
A0's draws hold no marker of that class.

B0 of release 1.1
-----------------

B0's GDS of release 1.1 (runs/b0-signoff-2.rst) is a new layout. Its release run at eaad0bc drew the default windows, and two more draws ran on the working tree's build of cd48788, whose final DEF equals the release clone's byte for byte (its GDS differs from the clone's only in 1,224 bytes at the date fields of the library and structure headers)::

    signoff run signoff/scb_slice_b0.toml --only drc --seed N --out build/b0/drc-seedN -j 4

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Windows
     - New windows
     - Checked so far
     - Violations
     - Stock markers (rule classes)
     - Time (s)
   * - release run, default seed
     - pass
     - 183
     - 183
     - 183 (20.0%)
     - 0
     - 136,505 (14)
     - 5,683 (beside the other checks)
   * - seed 11
     - pass
     - 183
     - 121
     - 304 (33.2%)
     - 0
     - 140,492 (14)
     - 1,323
   * - seed 12
     - pass
     - 183
     - 83
     - 387 (42.3%)
     - 0
     - 134,249 (14)
     - 1,310

Seeds 13 and 14 were not run on it, so 528 of its 915 windows (57.7%) are in no draw.

Not checked
-----------

- About 48% of each release 1.0 die's windows, and 57.7% of B0's die of release 1.1, are in no draw. The check has no option to run every window, and a draw takes 30 to 50 minutes at 4 jobs on this machine.
- The fakeram and fakeregfile macros have no layout, so the deck sees only their LEF pins inside the windows that hold them.
