Release bars of the slice, layout of register_file_clocks
=========================================================

Run slice_release_3 is ``signoff run signoff/lsu_slice.toml --release -j 4
--out build/signoff/lsu_slice_release`` in a clone of main at commit
13525fc whose build folder holds the databases of the run of
register_file_clocks (``make signoff`` in a clean clone of commit 0840a0c).
That commit holds in runs/signoff.csv the figures that
slice_signoff_whole_10 recorded and changes no layout input after 0840a0c,
so the run read that run's final DEF (1665fa5a..., the slice of release
1.0) and GDS. It took 1,876 s, beside a CI run and a drc run of the top,
and ended with SIGNOFF PASS on 29 checks::

    PASS  drc          3 of 3 items passed, 1742 s
    PASS  gatesim      22 of 22 items passed, 1764 s
    PASS  mutants      2 of 2 items passed, 1876 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every figure that the slice records in
runs/signoff.csv within the check's tolerance (20 items), its report marks
the run as a release run with nothing left unrun, and signoff/pending was
empty, so nothing was open. Setup +46.4 ps at SS and hold +7.8 ps at FF, as in
slice_signoff_whole_10.
