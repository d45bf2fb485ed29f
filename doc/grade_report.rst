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
     - 10.3
     - not run
     - not run
   * - Hold slack at FF, functional (ps)
     - >= 0
     - 7.3
     - not run
     - not run
   * - Hold slack at FF, scan shift (ps)
     - >= 0
     - 7.0
     - not run
     - not run
   * - Worst data transition at SS (ps)
     - <= 90
     - 75.5
     - not run
     - not run
   * - Worst clock transition at SS (ps)
     - <= 60
     - 58.1
     - not run
     - not run
   * - Worst fanout
     - <= 24
     - 24
     - not run
     - not run
   * - Clock wire above the final stage on its layers (%)
     - >= 90
     - 98.2
     - not run
     - not run

.. list-table:: Runs
   :header-rows: 1

   * - Column
     - Database
   * - lsu_slice
     - flow database build/lsu_slice/6_final (netlist build/lsu_slice/6_final.v, sha256 37d967254d47)
   * - alnair_lsu
     - not run
   * - Flat
     - not run
   * - Scripts
     - commit 3dd3c1de763d

14 figures were not run, because their timing session or layout did not
finish. They stand as not run above.
