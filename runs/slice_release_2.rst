Release bars of the slice, release run
======================================

Run slice_release_2 is ``signoff run signoff/lsu_slice.toml --release -j 4
--out build/signoff/lsu_slice_release`` in the release run's clone, at
commit ee0c3ab. That commit holds in runs/signoff.csv the figures that
slice_signoff_whole_8 recorded (commit 0d852b7), and changes no layout
input after 80fb874, so the run read the release run's final DEF and GDS.
It took 1,253 s, beside the top's release run, and ended with SIGNOFF PASS
on 29 checks::

    PASS  drc          3 of 3 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 18 figures that the slice records within 2% of
runs/signoff.csv (20 items with the two counts of missing figures), and its report marks the run as a release run with
nothing left unrun. signoff/pending was empty, so nothing was open.
