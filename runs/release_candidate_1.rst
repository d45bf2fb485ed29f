Release candidate 1
===================

The release candidate run is ``make signoff`` from a clean clone of main
with an empty build folder. The clone was made at commit 7e6532c and built
both levels to GDS in 800 s (synthesis, both layouts, the slice's views and
both GDS files). The commits after it up to 6b0f991 change only the
testbench, its fault copies and documents, so ``make signoff`` at 6b0f991 in
that clone found every layout stage current by the hashes of its inputs and
rebuilt nothing, then ran the sign-off command with ``--record`` on the
slice (``-j 12``) and on the top (``-j 8``), the own checks and ``make
bump-sources``. The final DEFs equal those of the signed-off runs
slice_signoff_whole_5 and top_signoff_whole_3 byte for byte (SHA-256
3f085878... and f2b26492...).

A first start at fadc16a was stopped: the slice's run failed its design
check on the testbench's two bind statements, which reach inside the
design::

    FAIL  design       13 of 14 items passed, 100 s
          fail bench/inside: 2 places where the bench reaches inside the design: tb/alnair_lsu_tb.sv:3859 bind xbar_request, tb/alnair_lsu_tb.sv:3875 bind pointer_loop

Commit 6b0f991 moved the lane latency monitors to a file that only the
project's bench runs compile, and the run was started again.

Slice: slice_signoff_whole_6
----------------------------

``signoff run signoff/lsu_slice.toml -j 12 --record`` took 9 minutes and
ended with SIGNOFF PASS on 28 checks, the new goals check included::

    PASS  bench        14 of 14 items passed, 413 s
    PASS  mutants      2 of 2 items passed, 525 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup/func/SS +23.6 ps (squash_stream[9] to
  u_queue_state.g_queue[2].head[6]), hold/func/FF +6.5 ps (a scan input of
  g_bank[0].u_bank.buffer_data[117]), as in slice_signoff_whole_5.
- IR drop 0.236% (1.65 mV) on VDD and 0.232% on VSS; 26.45 mW; DRC 0 on 36
  of the die's 120 windows.
- The goals: die area 10,232 um2 (at most 10,240), aspect ratio 1.186
  (1.15 to 1.25).
- The mutant check caught all 30 mutants and all 20 control mutants. The
  case queue_config_lane_b of +test=registers kills survivor 20 of
  slice_signoff_whole_5 (a configuration write meeting a lane B op).
- The run wrote one new figure to runs/signoff.csv, die_aspect_ratio.

Top: top_signoff_whole_4
------------------------

``signoff run signoff/alnair_lsu.toml -j 8 --record`` started at 00:28 and
ended after 158 minutes with SIGNOFF PASS on 29 checks, goals included. Its
levels check read slice_signoff_whole_6 of the same clone::

    PASS  bench        15 of 15 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 850 s
          note: survivor 23 (all): rtl/queue_state.sv:76: '~rst_core_n' stuck at 1 in '~rst_core_n | configured', ...
          note: survivor 108 (control): rtl/slot_port.sv:418: u_slot2.allocate stuck at 1 in 'allocate && allocate_entry[i]', ...
    PASS  drc          3 of 3 items passed, 2863 s
          note: the deck ran on 280 of the die's 1400 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 3722 s
    PASS  ir           2 of 2 items passed, 8580 s
    PASS  routing      6 of 6 items passed, 9237 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS alnair_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- setup/func/SS +31.7 ps (slot2_req_valid to u_slot2.entry_data[6][36]),
  hold/func/FF and hold/shift/FF +6.7 ps (u_fabric_port.skid_data[126] to
  the ingress register file's wdata_in[62]), setup/shift/SS +1,028.5 ps.
- IR drop under the bump model 1.256% (8.79 mV) on VDD and 1.215% (8.50
  mV) on VSS, both in u_slice3; power 177.5 mW.
- DRC 0 on 280 of 1,400 windows, router violations 0, clock skew 37.0 ps,
  mean clock arrival 469.0 ps at SS, port skew 19.0 ps.
- Size: 42,090 cells (buffers and ties aside) against 48,000, 32,000
  planned; 43,683 synthesized.
- Goals: die area 138,214 um2 (at most 138,300), aspect ratio 3.50 (3.4 to
  3.6), and the three throughput goals.
- The mutant check caught 29 of 30 and 19 of 20 control mutants. The two
  survivors are those of top_signoff_whole_3; runs/mutant_proofs.rst proves
  23 equal to the RTL and 108 equal under the slices' rejection rule.
- The exceptions check again left the four func-mode multicycle paths on
  the slices' scan ports to the project, whose scan trace in ``make
  scan-shift`` (own_checks_2) proves what they rest on.

Every figure equals that of top_signoff_whole_3, as the layout is the
same. Of its figures, only die_aspect_ratio (3.5) was new to
runs/signoff.csv.

Own checks: own_checks_2
------------------------

``make own-checks`` ran inside ``make signoff`` on both runs and passed
all five checks::

    ok   flat SPEF SS: 165938 nets, 2848 of them across the edges of 4 slices, 2796 joined to a slice port net and 52 ending at a port that is open inside, 23 s
    ok   flat alnair_lsu func SS: setup WNS 36.6 ps, TNS 0.0 ps, g_engine[1].u_engine.running_direction$_SDFFE_PP0P_/QN to u_fabric_port.g_ingress[0].u_ingress.u_macro/raddr_in[1]
    ok   flat alnair_lsu func SS: clk_core at 25392 flops, skew 64.7 ps (...), insertion 535.3 ps
    ok   flat alnair_lsu func SS: worst transition 131.7 ps on data (load_slew400321/A), 58.2 ps on clocks (...), worst fanout 24 (load_slew367189/Y)
    ok   flat alnair_lsu func SS: cross-slice cancel, slack 62.4 ps, u_slice1/u_pointer_loop.res_b_stream[0]$_DFF_P_/QN to u_slice3/u_queue_state.g_queue[2].head[6]$_SDFFE_PP0P_/D
    ok   flat alnair_lsu func SS: register bus to slice 3, slack 174.9 ps, u_top_registers.csr_wdata[19]$_DFFE_PP_/QN to u_slice3/u_csr_target.config_size[3]$_DFF_P_/D
    ok   flat alnair_lsu func SS: cancel from slice 1 to slice 3, slack 62.4 ps, (the cross-slice cancel's path)
    ok   flat alnair_lsu func FF: hold WNS 5.4 ps, TNS 0.0 ps, slot2_req_data[33] to u_slot2.entry_data[2][33]$_DFFE_PP_/D
    ok   flat alnair_lsu shift FF: hold WNS 8.2 ps, TNS 0.0 ps, slot1_rsp_ready to u_slot1.taken_entry[2]$_DFF_P_/D
    ok   static IR drop 0.24% in the slice and 1.26% at the top, 1.49% together, at most 2.0%
    own-checks: PASS

- Scan shift through all 29 chains of the routed top (at most 936 flops)
  and the slice's 4, and the scan trace for the scan-port multicycle paths.
- Reset simulation of the routed top: no unknown control output.
- Flat timing now reads one SPEF a corner stitched across the slices'
  edges (runs/top_hold.rst). Its hold at FF rose from +1.6 ps
  (own_checks_1) to +5.4 ps and the cross-slice cancel fell from +90.4 to
  +62.4 ps, because the boundary nets now carry both halves of their wire.
- The long nets to slice 3 keep 174.9 ps (register bus) and 62.4 ps
  (cancel from slice 1), well clear of the 15 ps at which they would need a
  fix. The top's clock latency is 535.3 ps flat and 566.1 ps in the flow
  (top_route_39, the same layout), against 600 ps.
- SLVT 3.1% at the top and 4.1% over all cells; clock wire on M6-M7 97.2%
  at the top and 97.3% on M5-M6 in the slice.
- doc/grade_report.rst was written from these sessions. Its flat column
  marks the worst data transition (131.7 ps) missed: the nets are upper bits
  of the slices' csr_rdata, which the RTL ties low and which a tie cell
  drives through small buffers onto the top's wires. They never switch,
  and neither level's sign-off sees them (the slice's view has no arc on a
  constant output).
- The grade page names its scripts as commit 6b0f991 with local changes;
  the only change in the clone was runs/signoff.csv, written by the two
  runs' --record.

Bump model and hand-off
-----------------------

``make bump-sources`` found the configuration's 1,152 VDD and 1,188 VSS
feed points equal to those that scripts/bump_sources.py takes from the final
DEF. ``make signoff`` ended with exit 0 after 10,850 s (3 h 1 min), and the
build before it took 800 s.

``make handoff`` in the clone then wrote both hand-off folders in 1 min
48 s (17 files each; the top's 816 MB, the slice's 127 MB), with the SPEF of
each corner taken from the sign-off run's extraction. Its README names
commit 6b0f991 and a modified tree (runs/signoff.csv and the grade page,
both outputs of the run). ``make handoff-check`` (2 min 56 s) failed on two
of its four figures::

    FAIL hand-off alnair_lsu func SS: setup WNS 31.6 ps on the views, 36.6 ps flat, 5.0 ps apart (limit 2 ps); views slot2_req_valid to u_slot2.entry_data[6][36]$_DFFE_PP_/D; flat g_engine[1].u_engine.running_direction$_SDFFE_PP0P_/QN to u_fabric_port.g_ingress[0].u_ingress.u_macro/raddr_in[1]
    ok   hand-off alnair_lsu func FF: hold WNS 6.7 ps on the views, 5.4 ps flat, 1.3 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift SS: setup WNS 1088.1 ps on the views, 1088.1 ps flat, 0.0 ps apart (limit 2 ps)
    FAIL hand-off alnair_lsu shift FF: hold WNS 13.8 ps on the views, 8.2 ps flat, 5.6 ps apart (limit 2 ps); views u_slot0.entry_offered[4]$_DFFE_PP_/QN to u_slot0.entry_offered[6]$_DFFE_PP_/SI; flat slot1_rsp_ready to u_slot1.taken_entry[2]$_DFF_P_/D
    handoff-check: FAIL

In both failures one side's worst path starts or ends at a port. A port
budget counts from a register near the mean clock arrival, and the two
readings pick that register from different sets (the flat reading counts
the slices' registers too), so the port paths shift by a few picoseconds
between them. This was traced at SS only. The views give sign-off's own
figures (setup +31.6 against +31.7 ps, hold +6.7 ps), so the fault is in
how the check compares port paths, not in the views; it stays open.

Before and after
----------------

.. list-table:: Release candidate against the earlier runs
   :header-rows: 1

   * - Figure
     - Earlier run
     - Release candidate
   * - Slice sign-off
     - PASS, 27 checks (slice_signoff_whole_5)
     - PASS, 28 checks (goals added)
   * - Slice mutants caught
     - 27 of 30 (29 of 30 in a partial trial)
     - 30 of 30
   * - Top sign-off
     - PASS, 29 checks (top_signoff_whole_3)
     - PASS, 29 checks (goals judged, locked cells row gone)
   * - Top setup at SS, hold at FF (sign-off)
     - +31.7 ps, +6.7 ps
     - +31.7 ps, +6.7 ps
   * - Top IR drop, VDD and VSS
     - 1.256%, 1.215%
     - 1.256%, 1.215%
   * - Flat hold at FF, func and shift
     - +1.6 ps, +1.6 ps (own_checks_1, split parasitics)
     - +5.4 ps, +8.2 ps (stitched)
   * - Flat setup at SS, cross-slice cancel
     - +36.6 ps, +90.4 ps
     - +36.6 ps, +62.4 ps
   * - Flat skew and insertion at SS
     - 69.5 ps, 535.3 ps
     - 64.7 ps, 535.3 ps
   * - Summed IR drop
     - 1.49%
     - 1.49%

Not run or not judged
---------------------

- The release bars (``signoff run --release``) were not run on either
  level.
- The hand-off readback failed on two figures (above).
- Current density, the DRC windows that the deck did not draw (1,120 of
  1,400 at the top, 84 of 120 in the slice), antennas (no rules in the
  kit) and the inside of the SRAM macros were not checked; timing through
  the macros rests on typical-only views.
- The hold buffers of the top were not reduced (runs/top_hold.rst).
