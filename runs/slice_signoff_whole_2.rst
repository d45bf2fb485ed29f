Second whole sign-off run of the slice
======================================

Run slice_signoff_whole_2 is ``signoff run signoff/lsu_slice.toml -j 5
--record`` on the slice of run slice_ir_3 (commit e16d4db), with the
testbench of that commit. It took about 28 minutes.

Result
------

27 checks passed. The only failure was the pending row for the record: the
run wrote the slice's first 17 figures to runs/signoff.csv, so nothing
failed under that row any longer, and the row is now removed. With the row
gone and the figures recorded, the same run has nothing left that fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_signoff_whole_1
     - slice_signoff_whole_2
   * - Setup at SS (ps)
     - +7.3
     - +9.7
   * - Hold at FF (ps)
     - +7.2
     - +7.0
   * - Clock skew, insertion (ps)
     - 31.3, 181.1
     - 30.9, 182.2
   * - Static IR drop
     - 0.587%, failed
     - 0.254% (1.78 mV)
   * - Utilization
     - 60.6%
     - 60.7%
   * - Power (mW)
     - 26.4
     - 26.4
   * - Checks passed
     - 24
     - 27

Excerpt of the report::

    signoff 1.6d: lsu_slice (block, asap7); logs in /var/cache/alnair-lsu/build/signoff/lsu_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  crossings    2 of 2 items passed, 245 s
    PASS  electrical   19 of 19 items passed, 313 s
    PASS  parasitics   3 of 3 items passed, 314 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  corners      11 of 11 items passed, 316 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  rtl          6 of 6 items passed, 630 s
    PASS  power        3 of 3 items passed, 1006 s
    PASS  macros       7 of 7 items passed, 1055 s
    PASS  bench        14 of 14 items passed, 1058 s
    PASS  exceptions   3 of 3 items passed, 1102 s
    PASS  constrained  19 of 19 items passed, 1102 s
    PASS  clocks       10 of 10 items passed, 1102 s
    PASS  sdc          22 of 22 items passed, 1104 s
    PASS  coverage     3 of 3 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  gatesim      22 of 22 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lsu_slice:record: remove the row
    SIGNOFF FAIL lsu_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The levels check has nothing to judge at the slice, which holds no hardened
block. Not judged here: flat timing through the hierarchy and every check of
the top.
