Release run 1
=============

The release run is ``make signoff`` in a clean clone of main at commit
80fb874, with an empty build folder. It built both levels to GDS, ran the
sign-off command with ``--record`` on the slice (``-j 12``) and on the top
(``-j 8``), then the own checks and ``make bump-sources``. It ended with
exit 0 after 11,995 s: about 15 minutes to GDS, 8 for the slice's run, 159
for the top's and 19 for the own checks. The final DEFs equal those of the
working folder's rebuild byte for byte (SHA-256 1665fa5a... for the slice
and 1eda3ae4... for the top).

A first start at 5fac283 was stopped during its build, because flat timing
of the same layout in the working folder read 110.3 ps on a scan_en buffer
(runs/read_bus.rst). Commit adafc81 fixed the ECO stage, and the run was
started again at 80fb874, which adds only the hand-off readback.

Slice: slice_signoff_whole_8
----------------------------

SIGNOFF PASS on 28 checks (the record check does not apply with
``--record``)::

    PASS  drc          3 of 3 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 459 s
    PASS  ir           2 of 2 items passed, 465 s
    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup/func/SS +46.4 ps (squash_stream[11] to
  u_queue_state.g_queue[10].tail[1]), hold/func/FF +7.8 ps (req_a_data[51]
  to lane_a_data[51]).
- IR drop 0.201% (1.40 mV) on VDD and 0.200% on VSS, 26.49 mW.
- DRC 0 on 36 of 120 windows, 25,627 markers of stock rules.
- Mutants 30 of 30 (control 20 of 20), coverage 100% of lines and branches.
- Goals: die area 10,232 um2 (at most 10,240), aspect 1.186.

Top: top_signoff_whole_5
------------------------

SIGNOFF PASS on 29 checks in 9,531 s. Its levels check read the slice's
run of the same clone::

    PASS  slack        36 of 36 items passed, 3555 s
    PASS  ir           2 of 2 items passed, 5122 s
    PASS  drc          3 of 3 items passed, 5357 s
    PASS  routing      6 of 6 items passed, 9531 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS alnair_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- setup/func/SS +31.1 ps (slot3_req_valid to u_slot3.entry_data[8][33]),
  hold/func/FF +11.8 ps (u_fabric_port.skid_data[108] to a register file's
  wdata_in[44]).
- Electrical: worst data slew 81.5 ps (load_slew378352/A) against 90 ps.
- IR drop 1.258% (8.81 mV) on VDD and 1.217% on VSS, both in u_slice3,
  178.3 mW on the workload.
- DRC 0 on 280 of 1,400 windows, 439,836 markers of stock rules.
- Size check 42,032 of 48,000 cells. 9,085 hold buffers.
- Mutants 29 of 30 (control 19 of 20). The survivors are 23 and 108, the
  same as in top_signoff_whole_4, and ``make mutant-proofs`` passed again on
  this RTL (runs/mutant_proofs.rst).

Own checks: own_checks_3
------------------------

All five passed::

    ok   flat alnair_lsu func SS: setup WNS 41.2 ps, TNS 0.0 ps, slot3_req_valid to u_slot3.entry_data[8][33]$_DFFE_PP_/D
    ok   flat alnair_lsu func SS: worst transition 82.7 ps on data (load_slew379161/A), 58.7 ps on clocks (...), worst fanout 24 (load_slew379023/Y)
    ok   flat alnair_lsu func FF: hold WNS 8.9 ps, TNS 0.0 ps, slot2_rsp_ready to u_slot2.taken_entry[6]$_DFF_P_/D
    ok   flat alnair_lsu shift FF: hold WNS 3.7 ps, TNS 0.0 ps, slot2_rsp_ready to u_slot2.taken_entry[6]$_DFF_P_/D
    ok   static IR drop 0.20% in the slice and 1.26% at the top, 1.46% together, at most 2.0%
    own-checks: PASS

The flat worst data transition is 82.7 ps, within the grade's 90 ps, and the
grade page marks no figure missed. Flat clock skew is 67.9 ps and insertion
556.0 ps over 25,392 flops. The cancel from slice 1 to slice 3 has +168.1 ps
and the register bus to slice 3 +114.3 ps. Shift hold flat (+3.7 ps) is
4.5 ps below the release candidate's, on an input port path of slot 2. Its
budget counts from the mean-arrival register, which flat timing with the
project's constraints picks among the slices' flops too, the cause traced
for the hand-off readback. The readback times the same ports against the
written SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release candidate (6b0f991)
     - Release run (80fb874)
   * - Slice setup, hold (ps)
     - +23.6, +6.5
     - +46.4, +7.8
   * - Top setup, hold (ps)
     - +31.7, +6.7
     - +31.1, +11.8
   * - Top IR drop VDD, VSS
     - 1.256%, 1.215%
     - 1.258%, 1.217%
   * - Top power (mW)
     - 177.5
     - 178.3
   * - Top cells (size check)
     - 42,090
     - 42,032
   * - Flat setup, hold func, hold shift (ps)
     - +36.6, +5.4, +8.2
     - +41.2, +8.9, +3.7
   * - Flat worst data transition (ps)
     - 131.7 (missed)
     - 82.7
   * - Run time of make signoff (s)
     - 10,850
     - 11,995

The top's run took 12 minutes longer than the candidate's, while two DRC
runs with other seeds shared the machine (runs/drc_seeds_1.rst).

Hand-off
--------

``make handoff`` in the same clone wrote 17 files a level, 963 MB for the
top and 170 MB for the slice:

.. list-table::
   :header-rows: 1

   * - File
     - alnair_lsu
     - lsu_slice
   * - GDS
     - 343.5 MB
     - 40.7 MB
   * - Abstract LEF
     - 261 kB
     - 113 kB
   * - Netlist, without and with supply pins
     - 12.2 MB, 14.6 MB
     - 3.3 MB, 4.0 MB
   * - Liberty, slow, typical and fast
     - 4.3, 4.4 and 4.4 MB
     - 2.0, 2.0 and 2.1 MB
   * - SPEF, slow, typical and fast (one extraction)
     - 207.2 MB each
     - 40.6 MB each
   * - SDC, func and shift at each corner
     - six files of 0.67 to 0.69 MB
     - six files of 0.32 to 0.33 MB
   * - README.rst
     - 4.5 kB
     - 4.5 kB

It wrote both levels' views in 136 s, and a
second call found every view current and wrote nothing (2 s), since the
copied SPEF now takes the time of the copy. ``make handoff-check`` then
passed in 466 s, with both readings on the written SDC::

    ok   hand-off alnair_lsu func SS: setup WNS 27.9 ps on the views, 27.9 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu func FF: hold WNS 11.8 ps on the views, 11.8 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift SS: setup WNS 1065.2 ps on the views, 1065.2 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift FF: hold WNS 12.4 ps on the views, 12.4 ps flat, 0.0 ps apart (limit 2 ps)
    handoff-check: PASS

The func setup on the views is 3.2 ps below sign-off's +31.1 ps on the same
path, because the written SDC counts slot3_req_valid's budget from
u_slot1.entry_data[4][60], where sign-off picks its own reference register.
The flat reading's worst paths inside a slice, which the views cannot hold,
were +9.7 ps of hold at FF in both modes (u_slice0, res_a_stream[1] to
res_b_stream[1]). With slot3_req_valid's budget raised from 500 to 505 ps in
a copy of the func SS SDC (HANDOFF_SDC_FUNC_SLOW), the check failed::

    FAIL hand-off alnair_lsu func SS: setup WNS 22.9 ps on the views, 27.9 ps flat, 5.0 ps apart (limit 2 ps); ... the views read /var/cache/alnair-lsu/bad_func_slow.sdc
    handoff-check: FAIL

