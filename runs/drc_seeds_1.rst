DRC on further windows
======================

The kit has no sign-off deck of its own, and the sign-off command runs the
flow's deck on a sample of windows of 10 um: 36 of the slice's 120 and 280
of the top's 1,400 in one run. On the release database (the layout of
commit 80fb874, built in the release run's clean clone) we ran the drc
check of each level twice more with other draws, each with its own folder::

    signoff run signoff/lsu_slice.toml --only drc --seed 2 -j 4 --out build/signoff/lsu_slice_drc_seed2
    signoff run signoff/lsu_slice.toml --only drc --seed 3 -j 4 --out build/signoff/lsu_slice_drc_seed3
    signoff run signoff/alnair_lsu.toml --only drc --seed 2 -j 4 --out build/signoff/alnair_lsu_drc_seed2
    signoff run signoff/alnair_lsu.toml --only drc --seed 3 -j 4 --out build/signoff/alnair_lsu_drc_seed3

Every run passed::

    PASS  drc          3 of 3 items passed, 425 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 23677 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 3451 s
          note: the deck ran on 280 of the die's 1400 windows; --seed draws others
          note: 438482 markers lie in 15 rules that stock blocks break too, and are not judged

scripts/drc_windows.py lists the windows of each run with the deck's items
in each, and runs/drc_windows_release_1.txt holds its output for the whole
runs and the four seeded runs. We count a window as already drawn when its
centre lies within 4 um of a window of an earlier run.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not drawn before
     - Judged markers
     - Stock markers (rules)
     - Time
   * - slice, whole run (slice_signoff_whole_8)
     - 36
     - 36
     - 0
     - 25,627 (10)
     - 428 s
   * - slice, seed 2
     - 36
     - 15
     - 0
     - 23,677 (10)
     - 425 s
   * - slice, seed 3
     - 36
     - 6
     - 0
     - 25,273 (11, GATE.S.1 added)
     - 417 s
   * - top, whole run (top_signoff_whole_5)
     - 280
     - 280
     - 0
     - 439,836 (15)
     - in the whole run
   * - top, seed 2
     - 280
     - 130
     - 0
     - 438,482 (15)
     - 3,451 s
   * - top, seed 3
     - 280
     - 74
     - 0
     - 436,627 (15)
     - 3,607 s

Over the three runs the deck saw 57 of the slice's 120 windows and 484 of
the top's 1,400. No run found a judged marker, so nothing was fixed. The
draws overlap, and the slice's third draw added only six windows, so more
seeds add less each time. The other 63 windows of the slice and 916 of the
top were not checked. The SRAMs and register files are black boxes in every
run, checked as their LEF pins only.
