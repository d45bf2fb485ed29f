Runs
====

One row per run that decided something. Slack is at SS with the long-life
grade (setup) and at FF with the grade's hold derate (hold); before the clock
tree, clocks are ideal and hold is not reported. Area is standard-cell area
without macros. Each run has a record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synthesis_1
     - lsu_slice
     - synthesis
     - -175 (estimate)
     - -148,062
     - n/a
     - n/a
     - n/a
     - 4,997
   * - synthesis_1
     - alnair_lsu
     - synthesis
     - -67 (estimate)
     - -25,729
     - n/a
     - n/a
     - n/a
     - 8,617
   * - synthesis_2
     - lsu_slice
     - synthesis, clock gating
     - -37 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,861
   * - synthesis_2
     - alnair_lsu
     - synthesis, clock gating
     - -7 (estimate)
     - -146
     - n/a
     - n/a
     - n/a
     - 7,728
   * - placement_1
     - lsu_slice
     - detailed placement
     - -6.9
     - -403.5
     - n/a
     - n/a
     - n/a
     - 5,619
   * - placement_1
     - alnair_lsu
     - detailed placement
     - +47.6
     - 0
     - n/a
     - n/a
     - n/a
     - 52,865

Records
-------

- ``synthesis.rst``: the first synthesis, cell counts per unit, and the
  switch to inferred clock gates.
- ``qps_trial.rst``: trial synthesis over QUEUES_PER_SLICE and the decision.
- ``placement.rst``: placed timing of both levels with the worst paths.
