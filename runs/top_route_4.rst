Top route with the denser M8 and M9 mesh
========================================

Runs top_route_37 to top_route_39 (commit ed60998) rebuilt the top from
its power grid after the M8 and M9 straps were made denser for the
specification's bump model (runs/top_ir_drop.rst).

Cause
-----

The mesh went from 1.6 um straps every 16.2 um to 2 um straps 1 um apart
(a pitch of 6 um for each pair), on both layers. M8 and M9 carry no
signals, and 2 um is the widest strap that the kit's rules allow. Nothing
below M8 changed, yet placement came out different, and the first global
route of top_route_37 read setup at -54.8 ps (TNS -119.0 ps, six ends)
where the same flow with the old mesh read +3.5 ps (top_route_38, a
scratch rebuild of the old grid). The worst paths were the long nets from
the top's registers and from the slices to slice 3::

    u_top_registers.csr_wdata[17] -> u_slice3/csr_wdata[17]
      on placement estimates   arrival 1350.6 ps
      on global routes         arrival 1561.4 ps   slack -54.8 ps
    u_slice1/res_a_stream[0] -> u_slice3/squash_stream[6]
      on placement estimates   arrival  818.3 ps   slack +114.1 ps
      on global routes         arrival  946.7 ps   slack  -15.4 ps

The slew buffers along these nets see about 1.7 times the load on global
routes that they see on placement estimates, so the margin that the repair
after the tree keeps is not enough for nets that cross the die.

Fix
---

The route stage now repairs setup on global routes when it fails, by
resizing and faster cells only (no buffer, clone, remap or cell move), so
that the route keeps its room. In top_route_39 it resized 60 cells, setup
went to +22.1 ps, and the incremental global route had no overflow.

The ECO stage now repairs hold with 10 ps in hand in place of 0. Sign-off
had read hold 3.9 ps below the flow's extraction (+1.2 against +5.1 ps at
FF, top_signoff_whole_2). It added 4,537 hold buffers at 423 ends and
routed them with no violation.

Results
-------

Figures of top_route_39, from the flow's reports on its own extraction at
SS and FF with the grade's derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After detailed routing
     - After the ECO
   * - Setup at SS (ps)
     - -54.8, +22.1 after sizing
     - +28.8
     - +11.8
   * - Hold at FF (ps)
     - +1.8
     - -0.9
     - +9.2
   * - Slew, load and fanout misses at SS
     - 637
     - 156
     - 0
   * - Overflow or routing violations
     - none
     - 0
     - 0
   * - Clock latency at SS (ps)
     -
     -
     - 234.5 to 566.1
   * - Clock wire above the final stage on M6-M7
     -
     -
     - 92.4% (11,721.2 of 12,678.7 um)
   * - Cells, standard-cell area
     - 73,980, 12,409 um2
     - 73,980, 12,409 um2
     - 79,004, 12,772 um2

The sensitivity of these long nets stays a weakness: any change that moves
placement can move their slack by tens of picoseconds on global routes.
