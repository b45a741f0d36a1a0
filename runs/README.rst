Runs
====

One row for each run that decided something. Slacks are in ps at the SS corner. A synthesis row gives the synthesis estimate of the layout (``est``) and the timing with ideal clocks and unbuffered nets (``ideal``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - af7923b
     - synthesis
     - 108,527
     - est: core -63, fabric -95. ideal: -442
     - ideal: -1,113,763
     - not timed
     - n/a
     - n/a
     - 41,244 (cells 16,276, macros 24,968)
     - `synth-1.rst <synth-1.rst>`_
   * - ci-1
     - 0399776
     - placement
     - 107,855
     - est: core -27, fabric -103. placed: -232
     - placed: -900,988
     - not timed
     - n/a
     - n/a
     - 46,015 placed (56%)
     - `ci-1.rst <ci-1.rst>`_

Other records: `reset-probe.rst <reset-probe.rst>`_ (the reset pin budgets).
