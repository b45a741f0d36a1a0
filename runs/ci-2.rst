ci-2: CI steps side by side
===========================

CI ran its 25 steps one after another, and on this machine a clean clone took 38 min 12 s (ci-before, at b7e07d5).
Most steps don't read each other's results, so .ci/run now starts them in lanes that run side by side, and a step that needs another lane's result waits for it.
Every step of before is still run, with the same commands, thread counts for synthesis and layout, and pass rules.
Two steps were split out of others: B0's tree is built once before the lanes, so that no two lanes patch it at once, and A0's floorplan is its own step, since B0's layout starts from it.
A step whose prerequisite failed is reported as failed.

Both runs were made on a clean clone with an empty ``HOME`` and ``CI=true``, on the 15-core machine while A0's whole sign-off run, two niced DRC runs and other layouts were running, so the figures are those of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Steps
     - Result
     - Time
   * - ci-before
     - b7e07d5
     - 25
     - all passed
     - 2,292 s (38 min 12 s)
   * - ci-after
     - 5e683e5
     - 27
     - all passed
     - 789 s (13 min 9 s)

Step times (s)
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - ci-before
     - ci-after
     - Lane in ci-after
   * - ``packages``
     - 3
     - 3
     - first
   * - ``b0-tree``
     - not a step
     - 2
     - first
   * - ``signoff-bench``
     - 752
     - 772
     - bench
   * - ``unit-bench``
     - 3
     - 3
     - simulation
   * - ``mutant-95``
     - 2
     - 3
     - simulation
   * - ``mutant-91``
     - 3
     - 4
     - simulation
   * - ``synth``
     - 15
     - 17
     - A0
   * - ``floorplan``
     - part of layout
     - 28
     - A0
   * - ``layout``
     - 383
     - 428
     - A0
   * - ``layout-gate``
     - 15
     - 18
     - A0
   * - ``layout-gate-case``
     - 2
     - 4
     - A0
   * - ``checks``
     - 17
     - 21
     - A0
   * - ``early``
     - 339
     - 310
     - A0, beside the gate and checks
   * - ``equivalence-synth``
     - 26
     - 32
     - A0 proof
   * - ``equivalence-layout``
     - 12
     - 14
     - A0
   * - ``floorplan-check``
     - 88
     - 76
     - A0
   * - ``b0-bench``
     - 18
     - 22
     - B0 bench
   * - ``b0-lockstep``
     - 4
     - 6
     - simulation
   * - ``b0-unit-bench``
     - 3
     - 6
     - simulation
   * - ``b0-reset-pairs``
     - 4
     - 5
     - simulation
   * - ``b0-reset-triples``
     - 3
     - 4
     - simulation
   * - ``b0-synth``
     - 17
     - 20
     - B0
   * - ``b0-equivalence``
     - 27
     - 30
     - B0
   * - ``b0-layout``
     - 468
     - 559
     - B0, after A0's floorplan
   * - ``b0-checks``
     - 56
     - 49
     - B0
   * - ``b0-layout-gate``
     - 16
     - 17
     - B0
   * - ``b0-equivalence-layout``
     - 15
     - 16
     - B0

The bench sign-off (lock, design, bench, mutants and coverage at 4 jobs) is now the longest lane at 772 s, and A0's lane (synthesis, layout, then the early check beside the gate, own checks, proof and floorplan check) ends about when it does.
A layout keeps the flow's 8 threads, since a layout repeats exactly only at the thread count that made it, so the two layouts share the cores for about seven minutes, and they took 12% (A0) and 19% (B0) longer than one after the other.
The 30-minute aim is met with room on this machine. The CI service runs on other hardware, and its time is not measured here.

Later runs
----------

A seventh lane for B0's power build (its tree, synthesis and proof, bench, lockstep run and the unit bench of its macro clock gates) was added afterwards. On clean clones with an empty ``HOME``, CI passed all 33 steps in 748 s at 4df7d75 and in 562 s at 8665847, the second on a machine with only B0's sign-off run beside it.
