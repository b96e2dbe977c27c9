====
Runs
====

Each row is one run of the flow on the whole design at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps of setup uncertainty. Before the clock tree the clocks are ideal, so
hold is not judged. Overflow and DRC come with routing. Area is the placed standard-cell area;
utilization counts cells and macros over the core of 38,497 um2. The records beside this file
explain the runs that changed the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - synth-1
     - working tree
     - synthesis
     -
     -
     -
     -
     -
     - 19,491 (164,665 cells)
     - Synthesis: choice of ABC script
   * - place-1
     - working tree
     - placement
     - -62.2
     - -1749.4
     -
     -
     -
     - 18,975 (55.9%)
     - Placement: first full placement
   * - place-2
     - working tree
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,112 (56.2%)
     - Placement: first full placement
