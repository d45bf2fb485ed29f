Egress busy and the op window's room
====================================

Release 1.0 had two defects in the top's RTL. ENGINE_STATUS busy cleared
while an egress engine's last lines still waited on fab_out, and
slotN_req_ready rose one cycle late after a response was taken. The slice is
unchanged, and its layout rebuilt byte for byte (final DEF sha256
1665fa5a...).

Cause and fix
-------------

Busy. The stream engine compared its issue pointer with the egress send
pointer, which moves when the fabric port picks a line out of the region. A
picked line then still passes the read stage, two waiting entries and the
fab_out output register, so up to three lines of an engine were counted by
nobody. Software that waits for busy to clear before it resets the core,
reprograms the fabric or stops the clock could lose them. The fabric port
now tells each engine whether one of its lines is held in any of those four
places (egress_held), and busy includes it.

Op window. The slot port registered a taken response into taken_entry and
freed the entry, and its count, at the next edge. req_ready, registered from
that count, rose one cycle late, and an entry was held 10 cycles where the
specification's budget gives 9, so the tenth entry no longer covered a
re-offer after a crossbar loss. The take now frees its entry and enters the
count at its own edge. Like the accept and the push's resolution it only
selects between counts worked out from registers, since rsp_ready comes
late from the port.

Both repairs are in commit 0c7c9e9.

Tests
-----

Three checks of the testbench fail on the RTL of release 1.0 and pass on
the mended RTL (tests/cases/README.rst, Op window and engine busy). The
bench ran on a copy of the release RTL with ``BENCH_RTL_DIR``::

    ERROR cycle 32715 case engine_busy_output_path: egress engine 0 after a count of 1 with 1 lines for fab_out ENGINE_STATUS: read 00020001 at 010c, expected 00030001
    CASE engine_busy_output_path FAIL at cycle 54555, 72 errors, the first: ...
    ERROR cycle 1864 case window_ready_after_take: slot 0: with the window full, the response taken at edge 25 let pop 10 in at edge 27, expected 26
    ERROR cycle 1553 case window_fill: slot 0: slotN_req_ready is 0 after an edge that left 9 of 10 window entries in use

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Release 1.0
     - Mended RTL
   * - engine_busy_output_path, nine rounds on each engine
     - test=engines
     - fails, 72 errors (all 36 rounds)
     - passes
   * - window_ready_after_take
     - test=stalls
     - fails, pops 10 to 12 one edge late
     - passes
   * - op window monitor, after every clk_core edge
     - every run
     - fails 9 of 11 runs
     - passes, 3,959 to 278,631 slot edges a run

The monitor reads only the slot ports, so it also runs in the sign-off's
bench. A push is counted as held until a later pop of the slot offers its
response, because the ports do not show when a push takes effect, so in
mixed traffic the check is one-sided. The full bench passed in both
simulators on the mended RTL (26 s in all in the compiled one). The engines
run grew from 32,315 to 54,555 cycles.

Equivalence
-----------

``make signoff`` now runs ``make equiv-top`` on its own synthesized top,
since the sign-off's register-by-register check leaves the slot ports'
registers to that proof. On the mended RTL the proof passed in 15 s::

    eqcheck alnair_lsu, 15 s, exit 0: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

As its bad input, the top synthesized from the RTL of release 1.0 was proven
against the mended RTL, and failed::

    eqcheck alnair_lsu, 53 s, exit 1: NOT-EQUIVALENT (exit 1)
    "why": "the designs differ at u_slice0.req_b_tag[1] in frame 18"

``make mutant-proofs`` ran again on the mended RTL (see below).

Layout
------

The top was laid out again by the flow from synthesis, with no change to
its scripts. Flow figures of the stages, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Limit violations at SS
     - Cells (no taps, fillers or macros)
   * - Clock tree
     - -6.1
     - +6.0
     - 0
     - 73,459
   * - Global route
     - +21.6
     - -1.5
     - 62
     - 73,459
   * - Detailed route
     - +20.9
     - -9.9
     - 29
     - 73,459
   * - ECO
     - +19.1
     - +9.6
     - 0
     - 78,173

Synthesis estimated the top 13 ps short of 1,250 ps, on u_slot1's
dropped_push to the DROPPED_PUSHES counter, which the layout met.

Sign-off: make signoff from a clean clone
-----------------------------------------

``make signoff`` ran in a clean clone of commit 18622ff with an empty build
folder. The clone's final DEFs equal those of the working build byte for
byte (top 2fc52561..., slice 1665fa5a..., the slice as in release 1.0).
The proof of the synthesized top against the RTL, which the target now
runs, passed::

    eqcheck alnair_lsu, 18 s, exit 0: EQUIVALENT (exit 0): ...
    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alnair_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run is slice_signoff_whole_9 and the top's top_signoff_whole_6.
The top's run took 14,492 s to its last check (routing), against about
9,500 s in the release run. CI ran on the same machine during its first 40
minutes, and the IR and timing audit jobs waited long in the queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (80fb874)
     - This run (18622ff)
   * - Slice setup, hold (ps)
     - +46.4, +7.8
     - +46.4, +7.8
   * - Top setup at SS (ps)
     - +31.1
     - +21.6, slot0_req_valid to u_slot0.entry_data[4][40]
   * - Top hold at FF (ps)
     - +11.8
     - +9.0, u_fabric_port.skid_data[87] to an ingress register file
   * - Top IR drop VDD, VSS
     - 1.258%, 1.217%
     - 1.258%, 1.217%
   * - Top power (mW)
     - 178.3
     - 178.9
   * - Top cells (size check), synthesized
     - 42,032, 43,701
     - 42,311, 43,737
   * - Top cell area (um2), wire length (m)
     - 12,806, 1.219
     - 12,790, 1.296
   * - Hold buffers in the top's final netlist
     - 9,085
     - 10,397
   * - Top mutants caught
     - 29 of 30 (survivors 23, 108)
     - 29 of 30 (survivors 23, 110)

Survivor 110 is the former 108, moved by the slot port's change
(runs/mutant_proofs.rst). The clock stage inserted 5,894 hold buffers and
the ECO 4,503. Why the top needs 1,312 more than in the release run, with
6% more wire, was not traced. The take of a response now reaches each slot
port's entry flags and window count from the slotN_rsp_ready port, whose
hold budget counts from the insertion delay, which is one of the causes
named in runs/top_hold.rst, but no count by class was made.

Own checks: own_checks_4
------------------------

All five passed in the same make run::

    ok   flat alnair_lsu func SS: setup WNS 43.6 ps, TNS 0.0 ps, slot0_req_valid to u_slot0.entry_data[4][40]$_DFFE_PP_/D
    ok   flat alnair_lsu func SS: clk_core at 25352 flops, skew 84.9 ps (...), insertion 590.0 ps
    ok   flat alnair_lsu func SS: worst transition 82.6 ps on data (hold438364/Y), 58.7 ps on clocks (...)
    ok   flat alnair_lsu func FF: hold WNS 7.2 ps, TNS 0.0 ps, slot2_req_queue[1] to u_slot2.entry_queue[0][1]$_DFFE_PP_/D
    ok   flat alnair_lsu shift FF: hold WNS 8.7 ps, TNS 0.0 ps, fab_out_tready to u_fabric_port.clockgate$_35/ENA
    ok   static IR drop 0.20% in the slice and 1.26% at the top, 1.46% together, at most 2.0%
    own-checks: PASS

Flat insertion rose from 556.0 to 590.0 ps and flat skew from 67.9 to
84.9 ps, both still within 600 and 100 ps. The flow's own report of the ECO
stage reads 609.1 ps of rising-edge latency at an ingress register file's
read clock and 654.0 ps on the falling edge, over the 600 ps limit; the
register files are not among the flops that the flat figure counts. The
grade page (doc/grade_report.rst) was written by this run and marks no
figure missed. ``make signoff`` ended with exit 0 after 18,800 s, with the
bump model's check passing.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the same clone after the
top's run, alongside the own checks (922 s together), and passed::

    ok   hand-off alnair_lsu func SS: setup WNS 21.5 ps on the views, 21.5 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu func FF: hold WNS 9.0 ps on the views, 9.0 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift SS: setup WNS 1077.3 ps on the views, 1077.3 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift FF: hold WNS 13.1 ps on the views, 13.1 ps flat, 0.0 ps apart (limit 2 ps)

Not run
-------

- The release bars (``--release``) at either level, so no release is made
  on this design.
- Further DRC draws of the top's new layout: only the default 280 of 1,400
  windows were drawn.
- No trace of the 1,312 added hold buffers, and no attempt at the register
  files' clock latency.
- CI (``make test``) passed on a clean clone of 18622ff in 3,300 s while
  this make run shared the machine; its bench step took 2,152 s of that.
