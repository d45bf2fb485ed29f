Release bars of the top, layout of register_file_clocks
=======================================================

Run top_release_2 is ``signoff run signoff/alnair_lsu.toml --release -j 8
--out build/signoff/alnair_lsu_release`` in the same clone as
slice_release_3, at commit 13525fc. That commit holds in runs/signoff.csv
the figures that top_signoff_whole_7 recorded and changes no layout input
after 0840a0c, so the run read the final DEF (7280705f...) and GDS of
register_file_clocks. Its levels check read the slice's release run of the
same clone ("build/signoff/lsu_slice_release/report.json says PASS"). It
took 13,519 s, from 01:19 to 05:05, beside the slice's release run for its
first minutes, a CI run for its first 12 minutes and the two drc runs of
drc_seeds_2 for most of it, and ended with SIGNOFF PASS on 30 checks::

    PASS  drc          3 of 3 items passed, 9342 s
    PASS  exceptions   3 of 3 items passed, 11537 s
    PASS  constrained  19 of 19 items passed, 11539 s
    PASS  clocks       16 of 16 items passed, 11539 s
    PASS  sdc          23 of 23 items passed, 11546 s
    PASS  lvs          7 of 7 items passed, 11834 s
    PASS  routing      6 of 6 items passed, 13488 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alnair_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure that the top records in
runs/signoff.csv within the check's tolerance (22 items), its report marks
the run as a release run with nothing left unrun, and signoff/pending was
empty, so nothing was open. Its figures equal top_signoff_whole_7's: setup
+14.4 ps at SS, hold +12.3 ps at FF, 180.8 mW, 13,516 um2 of cells. The
drc check drew the default 280 windows again; the further draws are in
drc_seeds_2.
