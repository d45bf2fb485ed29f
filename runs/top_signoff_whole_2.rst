Second whole sign-off run of the top
====================================

Run top_signoff_whole_2 is ``signoff run signoff/alnair_lsu.toml -j 4
--record`` on the top of commit 539dde4: the second set of M7 pairs, the
slot ports listed under [[retimed]], the register port's crossings listed,
and the slice of slice_signoff_whole_4. It started at 13:30 and had passed
25 checks after 152 minutes::

    PASS  rtl          6 of 6 items passed, 361 s
    PASS  crossings    7 of 7 items passed, 2586 s
    PASS  lvs          7 of 7 items passed, 3870 s
    PASS  electrical   19 of 19 items passed, 5117 s
    PASS  slack        36 of 36 items passed, 5119 s
    PASS  drc          3 of 3 items passed, 5130 s
          note: the deck ran on 280 of the die's 1400 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 5512 s
          note: static, with ideal supplies: VDD over its 43 pin shapes on M9; VSS over its 43 pin shapes on M9
    PASS  clocks       16 of 16 items passed, 9034 s
    PASS  constrained  19 of 19 items passed, 9035 s
    PASS  sdc          23 of 23 items passed, 9036 s
    PASS  macros       11 of 11 items passed, 9128 s

The others that passed are lock, size, structure, design, equiv, bench,
coverage, placement, gatesim, grid, mutants, power, parasitics and
corners. The run was stopped at 16:10, with the session's time for
landing used up. Routing (its tiled check of the routed database), exceptions and
levels had not reported when this record was written, so the run has no
verdict here and the top is not signed off.

Figures read from the run's own reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func at SS
     - +12.0 ps (timing/func/SS/setup.rpt)
   * - Worst hold slack, func and shift at FF
     - +1.2 ps (timing/func/FF/hold.rpt, timing/shift/FF/hold.rpt)
   * - Worst setup slack, shift at SS
     - +1,037.0 ps
   * - Static IR drop, fed over the M9 supply pins
     - passed, 2 of 2 items; the same GDS gave 1.28% (VDD) and 1.23% (VSS)
       in the ir check alone (runs/top_ir_drop.rst)

The IR drop passes only with the run's default feed over the whole M9
straps. The specification's bump model misses, as runs/top_ir_drop.rst
shows. The hold slack at FF is thin (+1.2 ps), and flat timing through the
hierarchy on the flow's extraction gave +1.3 ps on the same path class, a
response bus register fed from slice 2.
