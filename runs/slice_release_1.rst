Release bars of the slice
=========================

Run slice_release_1 is ``signoff run signoff/lsu_slice.toml --release -j 8``
on commit 2dfda1a, whose runs/signoff.csv holds the figures that
slice_signoff_whole_6 recorded in the release candidate run. It read the
slice's final DEF and GDS of that run (the same files byte for byte, built
from the same inputs), took 14 minutes and ended with SIGNOFF PASS on 29
checks::

    PASS  slack        36 of 36 items passed, 106 s
    PASS  drc          3 of 3 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 20 recorded figures within 2% of
runs/signoff.csv. signoff/pending was empty, so nothing was open.

The top's release run was not made: a whole run of the top takes about
158 minutes, and its hand-off readback still misses its bound on two
figures (runs/release_candidate_1.rst).
