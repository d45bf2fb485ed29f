Third whole sign-off run of the slice
=====================================

Run slice_signoff_whole_3 is ``signoff run signoff/lsu_slice.toml -j 5
--record`` on the slice of commit 6176fa3: the data buses spread along the
north edge and the squash input budget at 750 ps. It took about 28 minutes
and ended with SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_signoff_whole_2
     - slice_signoff_whole_3
   * - Setup at SS (ps)
     - +9.7
     - +23.6
   * - Hold at FF (ps)
     - +7.0
     - +6.5
   * - Clock skew, insertion (ps)
     - 30.9, 182.2
     - 37.0, 182.3
   * - Static IR drop
     - 0.254%
     - 0.236% (1.65 mV)
   * - Utilization
     - 60.7%
     - 60.4%
   * - Cell area (um2)
     - 3,087
     - 3,060
   * - Synthesized cells
     - 14,978
     - 14,883
   * - Power (mW)
     - 26.4
     - 26.4

The slice's rows of runs/signoff.csv were written by this run.

Excerpt of the report::

    signoff 1.6d: lsu_slice (block, asap7); logs in /var/cache/alnair-lsu/build/signoff/lsu_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  crossings    2 of 2 items passed, 263 s
    PASS  parasitics   3 of 3 items passed, 368 s
    PASS  electrical   19 of 19 items passed, 368 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  corners      11 of 11 items passed, 369 s
    PASS  routing      6 of 6 items passed, 444 s
    PASS  grid         7 of 7 items passed, 539 s
    PASS  rtl          6 of 6 items passed, 577 s
    PASS  power        3 of 3 items passed, 678 s
    PASS  macros       7 of 7 items passed, 728 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  bench        14 of 14 items passed, 794 s
    PASS  coverage     3 of 3 items passed, 892 s
    PASS  gatesim      22 of 22 items passed, 1183 s
    PASS  exceptions   3 of 3 items passed, 1236 s
    PASS  constrained  19 of 19 items passed, 1236 s
    PASS  clocks       10 of 10 items passed, 1236 s
    PASS  sdc          22 of 22 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1398 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The testbench of commit 6176fa3 ran in this run. The cases that the testbench
gained afterwards run in CI on the RTL, which the slice shares.
