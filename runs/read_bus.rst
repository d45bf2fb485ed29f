Slice read bus without constant bits
====================================

Timed flat, as an integrator times the block, the release candidate read
131.7 ps of transition at SS on data nets (own_checks_2), against the
grade's 90 ps. The worst nets were the slices' csr_rdata bits 10 to 15 and
26 to 31, which the RTL ties to 0. Each was driven by the slice's one tie
cell, through a small buffer, across the top to the register port. Neither
level's sign-off saw them, because the slice's timing view has no arc on a
constant output, so the top's repair never buffered them.

Cause and fix
-------------

We listed every output that a tie cell drives, directly or through buffers,
in the final netlists of commit a949126. In the slice it was 12 outputs,
csr_rdata[15:10] and csr_rdata[31:26], all from one TIELOx1. In the top
none of the 264 tie cells drives an output port; they feed macro pins and
eight scan flops.

The slice now exports only the 20 bits that hold state, on
csr_rdata_high[9:0] (word bits 25:16) and csr_rdata_low[9:0] (word bits
9:0), and the top fills the other 12 bits of the word with 0 beside its read
multiplexer (commit 1f2e16c). The slice has 700 signal pins in place of 712.
Its constant_output allowance and the top's static crossing for the tied
bits were removed, and the layout stages no longer let STA-9716 pass, so a
constant slice output now stops the top's flow. The testbench still reads
the undefined bits back as 0 (register_read_write in +test=registers).

Layout
------

The slice rebuilt without change to its flow. The top's route stage then
read three input port paths short on global routes (-4.3 ps at worst,
slot2_req_valid to u_slot2's entries, whose budgets count from a register
at 546 ps of insertion) and resized 23 cells. Its incremental update, which
has only three rounds against overflow, left one track over in one gcell
beside slice 2, and the stage stopped::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Error: run.tcl, 6 global route overflows on 1 gcell edges

The stage now routes again in full with 100 rounds when the update
overflows, after removing the old congestion markers, which the new report
would otherwise repeat (GRT-1279). The full route ended with no overflow.

After the ECO stage's reroute, two buffer inputs read 90.4 and 91.1 ps at
SS, and flat timing read 110.3 ps on load_slew423350/A, in the scan_en chain
towards slice 2. The first round had buffered that chain on global routes,
and the flow times scan_en as a constant. The ECO stage now extracts again
after its detailed route and, where a limit is broken with scan_en's
constant lifted or not, repairs slew once more and routes the changed nets
(commits 5fac283 and adafc81). The second round found 18 slew violations
and 4 more on scan_en's nets, resized 20 cells and added 14 buffers, and
routed them with no violation.

Results
-------

Flow figures on the flow's own extraction, and flat timing (make
flat-timing on the flow's final netlists and extraction, before sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release candidate (a949126)
     - Commit adafc81
   * - Slice synthesized cells
     - 14,887
     - 14,890
   * - Slice setup at SS, after the ECO stage (ps)
     - +19.3
     - +39.6
   * - Slice hold at FF (ps)
     - +7.1
     - +7.8
   * - Slice cells after the ECO stage
     - 21,200
     - 21,519
   * - Top synthesized cells
     - 43,691
     - 43,709
   * - Top setup at SS, after the ECO stage (ps)
     - +11.8
     - +25.5
   * - Top hold at FF (ps)
     - +9.2
     - +12.7
   * - Top cells after the ECO stage
     - 79,004
     - 80,351
   * - Top hold buffers
     - 9,098
     - 9,085
   * - Flat setup at SS (ps)
     - +36.6
     - +39.0
   * - Flat hold at FF, func (ps)
     - +5.4
     - +9.7
   * - Flat worst data transition at SS (ps)
     - 131.7 (missed)
     - 87.8

Run slice_signoff_whole_7, a whole sign-off of the rebuilt slice in the
working folder (``signoff run signoff/lsu_slice.toml -j 4``, commit 1f2e16c's
RTL and flow), gave SIGNOFF PASS on 29 checks in 21 minutes: setup +46.4 ps
at SS, hold +7.8 ps at FF, 30 of 30 mutants caught (20 of 20 on control),
and its record check found all 20 recorded figures of the release candidate
within 2%.

The slice took more SLVT cells (12.7% against 5.0%, limit 28%) in the
same flow. That was not traced. Sign-off's figures for this layout are in
the release run's record.
