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
     - 46.4
     - 16.3
     - 36.4
   * - Hold slack at FF, functional (ps)
     - >= 0
     - 7.8
     - 12.3
     - 9.7
   * - Hold slack at FF, scan shift (ps)
     - >= 0
     - 3.7
     - 14.9
     - 6.5
   * - Worst data transition at SS (ps)
     - <= 90
     - 77.2
     - 82.1
     - 86.3
   * - Worst clock transition at SS (ps)
     - <= 60
     - 58.7
     - 55.1
     - 58.7
   * - Worst fanout
     - <= 24
     - 22
     - 24
     - 24
   * - Clock wire above the final stage on its layers (%)
     - >= 90
     - 97.5
     - 97.2
     - 97.3

.. list-table:: Runs
   :header-rows: 1

   * - Column
     - Database
   * - lsu_slice
     - sign-off run build/signoff/lsu_slice (netlist build/signoff/lsu_slice/layout/final.v, sha256 9b3b80e8819b)
   * - alnair_lsu
     - sign-off run build/signoff/alnair_lsu (netlist build/signoff/alnair_lsu/layout/final.v, sha256 2adf8fba20cc)
   * - Flat
     - sign-off run build/signoff/alnair_lsu (netlist build/signoff/alnair_lsu/layout/final.v, sha256 2adf8fba20cc), slices from sign-off run build/signoff/lsu_slice
   * - Scripts
     - commit 0840a0c4cb09 with local changes
