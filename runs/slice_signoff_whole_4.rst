Fourth whole sign-off run of the slice
======================================

Run slice_signoff_whole_4 is ``signoff run signoff/lsu_slice.toml -j 8
--record`` on the slice of commit d8f9eb0, rebuilt with ``make`` from the
committed files in an empty build folder at the flow's 10 threads. The
slice's RTL, flow and constraints are those of slice_signoff_whole_3, and
its GDS was streamed again by the changed stream script, which renames
clashing via cells only at the top. The run took about 17 minutes and ended
with SIGNOFF PASS on 27 checks::

    SIGNOFF PASS lsu_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every figure that it wrote to runs/signoff.csv equals that of
slice_signoff_whole_3 (setup +23.6 ps at SS, hold +6.5 ps at FF, IR drop
0.23% and 0.24% on the two supplies (worst 1.65 mV), 3,060.3 um2 of cells, 26.4 mW), so the
rebuild reproduced the signed-off slice. The top's run reads this slice's
GDS, LEF and timing views.
