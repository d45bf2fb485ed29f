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
     - 32.2
     - 36.6 (estimate)
   * - Hold slack at FF, functional (ps)
     - >= 0
     - 6.5
     - 6.7 (estimate)
     - 5.4
   * - Hold slack at FF, scan shift (ps)
     - >= 0
     - 4.9
     - 13.8
     - 8.2
   * - Worst data transition at SS (ps)
     - <= 90
     - 74.6
     - 85.0
     - 131.7 (missed)
   * - Worst clock transition at SS (ps)
     - <= 60
     - 58.2
     - 55.7
     - 58.2
   * - Worst fanout
     - <= 24
     - 23
     - 24
     - 24
   * - Clock wire above the final stage on its layers (%)
     - >= 90
     - 97.3
     - 97.2
     - 97.2

.. list-table:: Runs
   :header-rows: 1

   * - Column
     - Database
   * - lsu_slice
     - sign-off run build/signoff/lsu_slice (netlist build/signoff/lsu_slice/layout/final.v, sha256 0f52ad7e0974)
   * - alnair_lsu
     - sign-off run build/signoff/alnair_lsu (netlist build/signoff/alnair_lsu/layout/final.v, sha256 0155f189e71c)
   * - Flat
     - sign-off run build/signoff/alnair_lsu (netlist build/signoff/alnair_lsu/layout/final.v, sha256 0155f189e71c), slices from sign-off run build/signoff/lsu_slice
   * - Scripts
     - commit 6b0f991a20e8 with local changes
