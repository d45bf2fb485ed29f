Runs
====

One row per run that decided something. Slack is at SS with the long-life
grade (setup) and at FF with the grade's hold derate (hold); before the clock
tree, clocks are ideal and hold is not reported. Area is standard-cell area
without macros. Each run has a record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synthesis_1
     - lsu_slice
     - synthesis
     - -175 (estimate)
     - -148,062
     - n/a
     - n/a
     - n/a
     - 4,997
   * - synthesis_1
     - alnair_lsu
     - synthesis
     - -67 (estimate)
     - -25,729
     - n/a
     - n/a
     - n/a
     - 8,617
   * - synthesis_2
     - lsu_slice
     - synthesis, clock gating
     - -37 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,861
   * - synthesis_2
     - alnair_lsu
     - synthesis, clock gating
     - -7 (estimate)
     - -146
     - n/a
     - n/a
     - n/a
     - 7,728
   * - placement_1
     - lsu_slice
     - detailed placement
     - -6.9
     - -403.5
     - n/a
     - n/a
     - n/a
     - 5,619
   * - placement_1
     - alnair_lsu
     - detailed placement
     - +47.6
     - 0
     - n/a
     - n/a
     - n/a
     - 52,865
   * - placement_2
     - alnair_lsu
     - detailed placement, guided
     - +25.9
     - 0
     - n/a
     - n/a
     - n/a
     - 10,318
   * - slice_tree_1
     - lsu_slice
     - clock tree
     - -43.3
     - -22,334
     - +6.1
     - n/a
     - n/a
     - about 3,000
   * - slice_tree_2
     - lsu_slice
     - routed
     - -13.4
     - -444
     - +6.9
     - 0
     - 0
     - about 3,050
   * - slice_tree_3
     - lsu_slice
     - routed
     - +15.0
     - 0
     - +6.7
     - 0
     - 0
     - about 3,050
   * - slice_tree_4
     - lsu_slice
     - final and GDS
     - +10.1
     - 0
     - +7.3
     - 0
     - 0
     - 3,067
   * - slice_signoff_whole_1
     - lsu_slice
     - whole sign-off
     - +7.3
     - 0
     - +7.2
     - 0
     - 0 (DRC pass)
     - 3,078
   * - slice_ir_2
     - lsu_slice
     - final and GDS
     - -3.3
     - -12.5
     - +7.7 (flow)
     - 0
     - 0
     - 3,124 (flow)
   * - slice_ir_3
     - lsu_slice
     - final and GDS
     - met
     - 0
     - +7.4 (flow)
     - 0
     - 0
     - 3,124 (flow)
   * - slice_signoff_whole_2
     - lsu_slice
     - whole sign-off
     - +9.7
     - 0
     - +7.0
     - 0
     - 0 (DRC pass)
     - 3,087
   * - slice_signoff_whole_3
     - lsu_slice
     - whole sign-off, PASS
     - +23.6
     - 0
     - +6.5
     - 0
     - 0 (DRC pass)
     - 3,060
   * - top_route_1
     - alnair_lsu
     - global route
     - -52.1
     - -117.8
     - +5.2
     - 30,603
     - n/a
     - 10,791
   * - top_route_2
     - alnair_lsu
     - global route
     - -52.9
     - -267.9
     - +5.9
     - 240
     - n/a
     - 10,989
   * - top_tree_8
     - alnair_lsu
     - clock tree
     - -89.4
     - -168.9
     - +3.9
     - n/a
     - n/a
     - 12,147
   * - top_route_7
     - alnair_lsu
     - global route
     - +20.9 (tree)
     - 0
     - +1.9
     - 5 edges
     - n/a
     - 11,711
   * - top_route_15
     - alnair_lsu
     - global route
     - -2.1 (tree)
     - -3.9
     - +5.5
     - 0 edges
     - n/a
     - 11,533
   * - top_route_18
     - alnair_lsu
     - global route after repair
     - -2.1 (tree)
     - -3.9
     - +5.5
     - 3 edges
     - n/a
     - 11,533 (tree)
   * - top_route_25
     - alnair_lsu
     - global route
     - n/a
     - n/a
     - n/a
     - 1 edge
     - n/a
     - n/a
   * - top_route_31
     - alnair_lsu
     - global route after repair (102.6 um strip)
     - -34.8 (before repair)
     - -134.1
     - +3.9
     - 10 edges
     - n/a
     - n/a
   * - top_route_35
     - alnair_lsu
     - detailed route, ECO
     - +12.9
     - 0
     - +6.5
     - 0 edges
     - 0
     - 12,486
   * - top_route_36
     - alnair_lsu
     - GDS
     - +13.8
     - 0
     - +6.5
     - 0 edges
     - 0
     - 12,489
   * - top_route_37
     - alnair_lsu
     - global route, M8 and M9 straps 2 um apart
     - -54.8
     - -119.0
     - +1.8
     - 0 edges
     - n/a
     - 12,409
   * - top_route_39
     - alnair_lsu
     - GDS, setup sizing on global routes, hold margin 10 ps
     - +11.8
     - 0
     - +9.2
     - 0 edges
     - 0
     - 12,772
   * - top_signoff_whole_3
     - alnair_lsu
     - sign-off, SIGNOFF PASS
     - +31.7
     - 0
     - +6.7
     - n/a
     - 0
     - 12,772
   * - scan_order_trial
     - alnair_lsu
     - GDS, scan chains stitched again by the clock tree (not taken)
     - +29.3
     - 0
     - +9.5
     - 0 edges
     - 0
     - 12,745
   * - slice_signoff_whole_6
     - lsu_slice
     - sign-off in the release candidate, SIGNOFF PASS
     - +23.6
     - 0
     - +6.5
     - n/a
     - 0
     - 3,060
   * - top_signoff_whole_4
     - alnair_lsu
     - sign-off in the release candidate, SIGNOFF PASS
     - +31.7
     - 0
     - +6.7
     - n/a
     - 0
     - 12,772
   * - slice_signoff_whole_7
     - lsu_slice
     - sign-off on the narrower read bus (commit 1f2e16c's RTL), SIGNOFF PASS
     - +46.4
     - 0
     - +7.8
     - n/a
     - 0
     - 3,091
   * - slice_signoff_whole_8
     - lsu_slice
     - sign-off in the release run, SIGNOFF PASS
     - +46.4
     - 0
     - +7.8
     - n/a
     - 0
     - 3,091
   * - top_signoff_whole_5
     - alnair_lsu
     - sign-off in the release run, SIGNOFF PASS
     - +31.1
     - 0
     - +11.8
     - n/a
     - 0
     - 12,806
   * - slice_signoff_whole_9
     - lsu_slice
     - sign-off after the busy and op window repair (same layout), SIGNOFF PASS
     - +46.4
     - 0
     - +7.8
     - n/a
     - 0
     - 3,091
   * - top_signoff_whole_6
     - alnair_lsu
     - sign-off after the busy and op window repair, SIGNOFF PASS
     - +21.6
     - 0
     - +9.0
     - n/a
     - 0
     - 12,790
   * - slice_signoff_whole_10
     - lsu_slice
     - sign-off with the register file clock change at the top (same
       layout), SIGNOFF PASS
     - +46.4
     - 0
     - +7.8
     - n/a
     - 0
     - 3,091
   * - top_signoff_whole_7
     - alnair_lsu
     - sign-off with the register file chains fed one level higher,
       SIGNOFF PASS
     - +14.4
     - 0
     - +12.3
     - n/a
     - 0
     - 13,516

Records
-------

- ``synthesis.rst``: the first synthesis, cell counts per unit, and the
  switch to inferred clock gates.
- ``qps_trial.rst``: trial synthesis over QUEUES_PER_SLICE and the decision.
- ``placement.rst``: placed timing of both levels with the worst paths.
- ``top_placement.rst``: the top's units guided to where the data flow puts
  them, and the repair buffers that this saved.
- ``slice_clock_tree.rst``: the slice's clock tree, the SRAM clock pins and the
  setup closure of the cancel paths.
- ``slice_signoff_1.rst``: sign-off's timing and routing checks on the routed
  slice, port buffers and slew margin.
- ``slice_signoff_whole_1.rst``: the first whole sign-off run of the slice.
- ``slice_ir_drop.rst``: the slice's IR drop fixed by denser M5 straps, and
  the setup margin that this cost.
- ``slice_signoff_whole_2.rst``: the slice's whole sign-off run on the
  rebuilt grid.
- ``slice_signoff_whole_3.rst``: the slice's whole sign-off run with its
  buses spread along the edge, which passed.
- ``top_clock_tree.rst`` and ``top_route_1.rst``: the top's clock tree and
  its global-route overflow.
- ``top_clock_tree_2.rst``: two hand-built spines and the builder's tree
  with a larger root.
- ``top_route_2.rst``: the series of global routes of the top, their causes
  and the overflow that repair still leaves.
- ``top_route_3.rst``: the top's first routed database from the committed
  flow: a taller strip, rails fed from M3 straps, no repair on global
  routes, and buffers beside the register files' clock feeds.
- ``slice_signoff_whole_4.rst``: the slice rebuilt from the committed files
  and signed off again with the same figures.
- ``top_signoff_whole_1.rst``: the top's first whole sign-off run, stopped
  on its rtl, crossings and IR-drop failures, and their fixes.
- ``top_signoff_whole_2.rst``: the top's whole sign-off run on the second
  set of M7 pairs.
- ``top_ir_drop.rst``: the top's IR drop fed over its M9 straps, then from
  the specification's bumps, and the denser M8 and M9 mesh that meets it.
- ``top_route_4.rst``: the top rebuilt on the denser mesh, setup sizing on
  global routes and the ECO's hold margin.
- ``top_signoff_whole_3.rst``: the top's whole sign-off run, which passed.
- ``own_checks_1.rst``: the project's own checks on both signed-off levels.
- ``slice_signoff_whole_5.rst``: the slice signed off again on the GDS
  streamed without dates, and its three surviving mutants.
- ``top_hold.rst``: the top's hold buffers by class and cause, the trace of
  flat against view-based hold, and the scan-order trial.
- ``mutant_proofs.rst``: the proofs of the top's surviving mutants.
- ``release_candidate_1.rst``: ``make signoff`` from a clean clone of
  commit 6b0f991, with slice_signoff_whole_6, top_signoff_whole_4 and
  own_checks_2, the bump model and the hand-off readback.
- ``slice_release_1.rst``: the slice's release bars, which passed.
- ``read_bus.rst``: the slice's read bus without its constant bits, the
  top's full reroute after the route stage's repair, and the ECO stage's
  second slew round.
- ``release_1.rst``: ``make signoff`` from a clean clone of commit 80fb874,
  with slice_signoff_whole_8, top_signoff_whole_5 and own_checks_3.
- ``drc_seeds_1.rst``: the drc check of both levels with two further seeds
  on the release database, and the windows drawn
  (``drc_windows_release_1.txt``).
- ``slice_release_2.rst``: the slice's release bars on the release run's
  recorded figures, which passed.
- ``top_release_1.rst``: the top's release bars on the release run's
  recorded figures, which passed.
- ``busy_and_window.rst``: the repair of egress busy and the op window's
  room, its tests and equivalence proof, and ``make signoff`` from a clean
  clone of commit 18622ff with slice_signoff_whole_9, top_signoff_whole_6,
  own_checks_4 and the hand-off readback.
- ``register_file_clocks.rst``: the own clock check over every sink of
  clk_core and its failure on the layout of 0d45efd, three attempts at the
  register files' clock latency, and ``make signoff`` from a clean clone of
  commit 0840a0c with slice_signoff_whole_10, top_signoff_whole_7,
  own_checks_5 and the hand-off readback.
- ``drc_seeds_2.rst``: the drc check of the top with two further seeds on
  the layout of register_file_clocks, and the windows drawn
  (``drc_windows_register_file_clocks.txt``).
- ``slice_release_3.rst`` and ``top_release_2.rst``: the release bars of
  both levels on the layout and recorded figures of register_file_clocks,
  which passed (release 1.1).
