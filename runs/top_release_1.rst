Release bars of the top
=======================

Run top_release_1 is ``signoff run signoff/alnair_lsu.toml --release -j 8
--out build/signoff/alnair_lsu_release`` in the release run's clone, at
commit ee0c3ab. That commit holds in runs/signoff.csv the figures that
top_signoff_whole_5 recorded (commit 0d852b7) and changes no layout input
after 80fb874, so the run read the release run's final DEF and GDS, and its
levels check read the slice's run of the same clone. It took 10,265 s,
beside the slice's release run for its first 21 minutes and beside the
hand-off runs and a CI run later, and ended with
SIGNOFF PASS on 30 checks::

    PASS  drc          3 of 3 items passed, 2704 s
    PASS  slack        36 of 36 items passed, 3982 s
    PASS  ir           2 of 2 items passed, 9635 s
    PASS  routing      6 of 6 items passed, 10239 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alnair_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found all 20 figures that the top records within 2% of
runs/signoff.csv (22 items with the two counts of missing figures), and
its report marks the run as a release run with nothing left unrun. signoff/pending was empty, so nothing was open.
