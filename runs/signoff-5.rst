signoff-5: ``make signoff`` of both revisions from a clean checkout
====================================================================

``make signoff`` now builds and judges A0 and B0 in one target.
It was run on a clean clone of 4c8d02c that stood beside the locked limits, with build/ a link to an empty folder, an empty ``HOME``, the Makefile's defaults (``SIGNOFF_ARGS=--record``, ``SIGNOFF_THREADS=3``) and scripts/memory_peak sampling its memory every 10 s::

    git clone <repository> rel-s && cd rel-s && ln -s <empty folder> build
    scripts/memory_peak --table <file> -- make signoff

The target synthesized A0, laid it out, ran the own checks, the clock skew check and the hand-off views, then started B0's build in the background (its tree, synthesis, layout from A0's floorplan, own checks, skew and views) beside A0's whole sign-off run, and started B0's whole sign-off run when A0's had ended.

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Took
   * - A0's synthesis, layout, own checks, skew check and views
     - 03:51:48
     - 6 min 35 s
   * - B0's build, beside A0's sign-off run
     - 03:58:23
     - 11 min
   * - A0's whole sign-off run
     - 03:58:23
     - 2 h 45 min 50 s
   * - B0's whole sign-off run
     - 06:44:13
     - 2 h 39 min 48 s
   * - ``make signoff`` in all
     - 03:51:48
     - 5 h 32 min 13 s

The log's verdict lines::

    SIGNOFF PASS scb_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff/scb_slice.toml: sign-off run ended 2026-12-23 06:44:13 UTC
    SIGNOFF PASS scb_slice-b0: 30 passed; not applicable: antenna, levels, faults, record
    signoff/scb_slice_b0.toml: sign-off run ended 2026-12-23 09:24:01 UTC
    A0: signed off; B0: signed off

``record`` counts as not applicable in a run that writes the record. Both runs rewrote runs/signoff.csv, and it came out unchanged, so every figure equals release 1.0's: A0 setup +1.8 ps at SS, hold +16.0 ps at FF, drop 2.60%, 260.3 mW; B0 setup +6.7 ps at SS, hold +16.2 ps at FF, drop 2.99%, 262.2 mW.

Rebuilt databases and views
---------------------------

The clone's final netlists and DEF equal release 1.0's byte for byte (sha256 against the release builds of runs/signoff-4.rst and runs/b0-signoff-1.rst): A0 ``6_final.v`` b390ea5b..., ``6_final.def`` 153d9cf5...; B0 ``6_final.v`` 4aac7470..., ``6_final.def`` 197856f7....
Both runs' ``rebuilt`` check passed 5 of 5 items, the abstract, both Liberty views and the SDC of each mode, the shift-mode SDC among them for the first time.
The own checks and skew equal those of the release: A0 ``SCAN PASS 36 chains, 1115 cycles``, SLVT 4.21% and 7.33%, core skew 50.0 / 38.0 ps; B0 ``SCAN PASS 36 chains, 1139 cycles``, SLVT 5.28% and 6.58%, core skew 41.0 / 31.4 ps, port registers -16.1 ps.

Memory
------

.. list-table::
   :header-rows: 1

   * - Part
     - Peak of the target's processes
     - Machine in use at that time
   * - A0's build
     - 3.2 GB
     - 6.2 GB
   * - A0's whole run at -j 3, B0's build beside it for its first 11 min
     - 27.0 GB, 35 min into the run
     - 38.8 GB
   * - B0's whole run at -j 3
     - 24.1 GB, 37 min into the run
     - 33.8 GB

The machine in use includes other work that ran beside the target (CI runs, DRC draws, layouts), so the first column is the figure to plan by.
A whole run holds about 27 GB at its peak, so the 47 GB machine takes one whole run at a time, with room for a layout (4 GB) or a DRC draw (6 GB) beside it, and two whole runs side by side do not fit.
