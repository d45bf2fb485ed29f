Third whole sign-off run of the top
===================================

Run top_signoff_whole_3 is ``signoff run signoff/alnair_lsu.toml -j 8
--record`` on the top of commit ed60998: the M8 and M9 mesh of 2 um straps
1 um apart, the specification's bump feed points in the configuration, the
route of top_route_39 (runs/top_route_4.rst), and the slice of
slice_signoff_whole_4. It started at 16:50 and ended after 144 minutes::

    PASS  drc          3 of 3 items passed, 2375 s
          note: the deck ran on 280 of the die's 1400 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 3400 s
    PASS  macros       11 of 11 items passed, 3685 s
    PASS  crossings    7 of 7 items passed, 4234 s
    PASS  slack        36 of 36 items passed, 4514 s
    PASS  ir           2 of 2 items passed, 6373 s
          note: static, with ideal supplies: VDD at the 1152 points of power.sources; VSS at the 1188 points of power.sources
    PASS  clocks       16 of 16 items passed, 8114 s
    PASS  exceptions   3 of 3 items passed, 8114 s
    PASS  routing      6 of 6 items passed, 8655 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS alnair_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks that passed are lock, size, design, structure, bench,
coverage, equiv, placement, rtl, gatesim, grid, mutants, power, electrical,
parasitics, corners, constrained, sdc and goals. The levels check read the
slice's run slice_signoff_whole_4, whose GDS and RTL are those of this run.

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func at SS
     - +31.7 ps
   * - Worst hold slack, func and shift at FF
     - +6.7 ps
   * - Worst setup slack, shift at SS
     - +1,028.5 ps
   * - Static IR drop, bump model
     - 1.256% (8.79 mV, VDD, in u_slice3); VSS 1.21% (8.50 mV) from
       ir/VSS.log
   * - Power on the workload
     - 177.5 mW, 133.7 mW of it in macros and the four slices
   * - Clock skew, latency and slew of the top's own registers
     - 37.0 ps, 469.0 ps, 26.0 ps
   * - Cells placed, standard-cell area, utilization
     - 79,004, 12,772 um2, 40.4%
   * - Cells of both levels
     - 100,762
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
   * - DRC, router violations
     - 0, 0 (442,659 markers in 16 rules that stock blocks break too)

Notes of the run that need an answer from the project:

- The exceptions check did not prove the four multicycle paths of the
  func mode on the slices' scan ports (constraints/alnair_lsu.func.sdc,
  lines 106 to 112). Their reason is in the SDC. The proof is structural:
  ``make scan-shift`` follows every scan input of both routed netlists
  forward and finds only scan data pins, and follows every scan flop's
  enable back to scan_en, not inverted. With scan_en held at 0 in the func
  mode, no data passes from a scan input. A scan output carries the last
  flop of its chain, which the interface allows a tester to sample in
  shift mode only (doc/interface.rst, scan ports). The check fails on a
  copy of the slice's netlist with one scan input also wired to an AND
  gate and one scan enable taken from a logic net.
- The two surviving mutants were read as equivalent to the design, not
  proven so. Survivor 23 holds the tail's clock gate of one queue open. The
  tail flops load only on a reset, a configuration write or a write from
  lane A or B to that queue, and a pop writes back the tail that it read
  (write_a_tail in the pointer loop), so an open gate changes power and
  nothing at the ports. Survivor 108 clears the age bits of the entry that
  the next allocation would take, also in cycles with no allocation. That
  entry is free. Its age bits reach only its own flags, which are written
  again when it is allocated, and the oldest-entry selections look at live
  entries alone.
- Hold at FF has 6.7 ps in hand. Flat timing through the hierarchy on this
  run's parasitics is in the own checks (README).
