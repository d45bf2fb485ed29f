First whole sign-off of the slice
=================================

Run slice_signoff_whole_1: ``signoff run signoff/lsu_slice.toml -j 5`` on the
routed slice (6_final, from the flow of the commit that added the back end),
in 25 minutes. 24 checks passed; structure, ir, coverage and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +7.3 ps
   * - Hold slack, func, FF
     - +7.2 ps
   * - Clock skew, insertion (registers)
     - 31.3 ps, 181.1 ps
   * - Port skew
     - 16.1 ps
   * - Placed cells, utilization
     - 21,645, 60.6%
   * - Power on the workload (typical corner)
     - 26.4 mW, of which macros 23.2 mW
   * - Static IR drop
     - 0.587% (4.11 mV), limit 0.5%
   * - DRC, router violations
     - 0, 0
   * - LVS, equivalence, gate-level simulation, mutants
     - pass

Failures
--------

Structure::

    fail constant_output: 12 constant outputs not listed: csr_rdata[10] ...
    fail unread_input: 13 unread inputs not listed: csr_wdata[10] ...

The slice's registers use bits 9:0 and 25:16 of the register word, so the
other read bits are 0 and the other write bits are ignored, as the interface
specification defines. Both are now listed under ``[[allow]]`` with that
reason.

IR drop::

    fail drop/VDD: 0.58714 % (at most 0.5), 4.11 mV at
         g_bank_1__u_bank_u_sram_high_u_macro_clock7350 (83.052, 42.93)

The worst point is a clock buffer beside bank 1's upper SRAM, where the M1
and M2 rails reach the nearest M5 strap through the macro's halo. The slice
grid has M5 straps of 0.12 um and M6 straps of 0.288 um, both at a 5.4 um
pitch. Not fixed in this run; it stays open with its figure.

Coverage. The run test=engines failed in the coverage build while the
testbench was being extended, so coverage was not judged here. It is rerun on
the committed testbench.

Record. runs/signoff.csv has no row for lsu_slice yet; a run with --record
writes it once the slice passes.

Not judged here: flat timing through the hierarchy, and the top's checks.
