First whole sign-off run of the top
===================================

Run top_signoff_whole_1 is ``signoff run signoff/alnair_lsu.toml -j 4
--record`` on the top of commit d8f9eb0 (run top_route_36), with the slice
of slice_signoff_whole_4. It was stopped after about 80 minutes, once the
three failures below were known and the layout they asked for had been
rebuilt, so drc, clocks, routing, the SDC checks and levels did not run and
it recorded nothing.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Lines
   * - lock, size, design, structure, equiv, coverage, bench, grid,
       placement, gatesim, mutants, power, macros, lvs, electrical,
       parasitics, slack, corners
     - PASS
     - slack 36 of 36 items, electrical 19 of 19
   * - rtl
     - FAIL
     - 6045 of 11264 registers' next states differ from the RTL, all in
       the four slot ports; 124 registers of the RTL have no partner
   * - crossings
     - FAIL
     - 133 crossings with no [[crossing]] entry, all at the register port
       and the slices' tied csr_rdata bits
   * - ir
     - FAIL
     - drop/VDD 2.2151% (at most 1.5), 15.5 mV at the register file
       g_egress[1]; drop/VSS 1.5993%, 11.2 mV in u_slice2

Causes and fixes
----------------

- rtl. The failing registers are the slot ports' age matrix, which stores
  only older_than[i][j] for i < j, and the entry, issue and response
  registers behind it. The equivalence proof shows the synthesized top equal
  to the RTL with registers free and the slice as a box, in 12 s (``make
  equiv-top``, new; a netlist with AND gates turned into OR gates fails it), and
  sign-off's equiv check passed on the final netlist against the
  synthesized one. The four slot ports are listed under [[retimed]] with
  that reason, and a run of the rtl check alone then passed (6 of 6 items).
- crossings. The top's configuration had no [[crossing]] entries yet. The
  register port's toggles are synchronizers, its request and read data are
  held words loaded on the synchronized toggles, the three resets are
  released through synchronizers, and bits 10 to 15 and 26 to 31 of each
  slice's csr_rdata are tied to 0 in the slice. With these entries a run of
  the crossings check alone passed.
- ir. The supplies come in over the 43 M9 straps. The largest currents at
  the worst points ran in the slices' M6 pins and in the M6 straps over the
  register files, up to 6 um to the nearest M7 pair (x = 337.89 um for
  slice 2, 684.23 um for the register files, with 1.5 to 2.0 mA in a
  piece). A second set of M7 pairs, 7.4 um east of the first and clear of
  the slices' clock pins, halves those runs (commit 539dde4).

Not run: drc, clocks, routing, sdc, constrained, exceptions, levels.
