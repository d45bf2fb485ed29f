Own checks on both signed-off levels
====================================

``make own-checks`` ran on commit 35018af, with the sign-off runs
slice_signoff_whole_4 and top_signoff_whole_3 current for the layouts in
the build. Each check read the netlists, parasitics and reports of those
runs, and all five passed::

    ok   each of 29 scan inputs reaches only scan data pins (29 pins)
    ok   every scan flop's enable comes from scan_en, not inverted
    ok   every one of 25484 flops is a scan flop on exactly one chain
    scan-shift: PASS
    reset-sim: PASS
    ok   flat alnair_lsu func SS: setup WNS 36.6 ps, TNS 0.0 ps
    ok   flat alnair_lsu func SS: clk_core at 25392 flops, skew 69.5 ps, insertion 535.3 ps
    ok   flat alnair_lsu func SS: cross-slice cancel, slack 90.4 ps
    ok   flat alnair_lsu func SS: stage 0 to 1, slack 170.1 ps
    ok   flat alnair_lsu func SS: stage 6 to 7, slack 265.5 ps
    ok   flat alnair_lsu func FF: hold WNS 1.6 ps, TNS 0.0 ps
    ok   flat alnair_lsu shift FF: hold WNS 1.6 ps, TNS 0.0 ps
    flat-timing: PASS
    ok   alnair_lsu SLVT 2455 of 79004 cells, 3.1%, at most 28%
    ok   alnair_lsu clock wire above the final stage on M6-M7: 97.2%, at least 90%
    ok   block SLVT 6723 of 163804 cells (the top and four slices), 4.1%, at most 28.0%
    ok   static IR drop 0.24% in the slice and 1.26% at the top, 1.49% together, at most 2.0%
    ok   pop latency 7 cycles, at most 7
    targets: PASS
    grade-report: PASS

The scan shift moved data through the 29 chains of the routed top (the 16
slice chains of 885 or 886 flops, 12 clk_core chains of 935 or 936 and the
clk_cfg chain of 92) and the four chains of the slice. The reset simulation
ran the routed top from unknown state with every slice's netlist in place,
and every control output was known in all 500 cycles after reset.

The flat hold slack of 1.6 ps is on a response bus register fed from slice
0, the same class of path that had 1.3 ps before the ECO's hold margin was
raised. Sign-off times the top against the slice's views and reads 6.7 ps
there, so flat timing is the tighter of the two. The 5.1 ps between them
was not traced to its parts.

Not run here: ``make signoff``, which rebuilds both levels from a clean
checkout before these checks.
