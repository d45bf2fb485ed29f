Grade report
============

Alnair-LSU is held to the long-life grade, whose derates and limits
the specification gives in its section Long-life grade. Every figure below was
timed on extracted parasitics with the committed constraints, which carry the
grade. Each level is timed alone, the top against the slice's timing views, and
the top is also timed flat with the four slices' netlists and parasitics.

A figure marked estimate comes from a worst path through an SRAM or register
file, whose only timing view is typical and is derated by 1.177 at SS instead of
1.1235. A figure marked missed does not meet its limit. The clock share in the
flat column counts the top's tree and four copies of the slice's.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Limit
     - lsu_slice
     - alnair_lsu
     - Flat
   * - Setup slack at SS, functional (ps)
     - >= 0
     - 23.6
     - not run
     - not run
   * - Hold slack at FF, functional (ps)
     - >= 0
     - 6.5
     - not run
     - not run
   * - Hold slack at FF, scan shift (ps)
     - >= 0
     - 4.9
     - not run
     - not run
   * - Worst data transition at SS (ps)
     - <= 90
     - 74.6
     - not run
     - not run
   * - Worst clock transition at SS (ps)
     - <= 60
     - 58.2
     - not run
     - not run
   * - Worst fanout
     - <= 24
     - 23
     - not run
     - not run
   * - Clock wire above the final stage on its layers (%)
     - >= 90
     - 97.3
     - not run
     - not run

.. list-table:: Runs
   :header-rows: 1

   * - Column
     - Database
   * - lsu_slice
     - sign-off run build/signoff/lsu_slice (netlist build/signoff/lsu_slice/layout/final.v, sha256 0f52ad7e0974)
   * - alnair_lsu
     - not run
   * - Flat
     - not run
   * - Scripts
     - commit ff84aca34e96 with local changes

14 figures were not run, because their timing session or layout did not
finish. They stand as not run above.
