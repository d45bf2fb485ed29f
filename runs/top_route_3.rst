Top routing: the first routed top of the committed flow
=======================================================

Runs top_route_25 to top_route_36 took the top from a global route that
ended one track over to a routed database with no violation, all at the
flow's fixed count of 10 threads. Each run restarted from the stage that
its change touched.

Cause
-----

At 97.2 um the first global route of top_route_25 (commit 4a949e0)
overflowed by one track on one gcell edge, at x = 195.5 um in the lane band,
beside a pair of the top's M5 straps::

    violation type: Horizontal congestion
        comment: capacity:25 usage:26 congestion:1
        bbox = (195.5100, 153.9000) - (196.0800, 154.4700)

Every fix of that one edge moved the overflow elsewhere. With the VDD and
VSS straps 5.4 um apart (top_route_26) it went to the row along slice 1's
north edge, beside a single strap at x = 174.18 um. We read the gcell grid
after that route: along the slices' north edges M2, M4 and M6 were 85 to
90% used, blockages and the 15% reserve included, against about 75% in the
middle of the strip. The route guides in those rows between x = 150 and
420 um were 43% csr bus (23% the register decode's outputs and 20% the
slices' csr_rdata), because the bus's shortest trees run along the edge
from slice to slice. Buffers at 10.8 um above each csr pin (top_route_27)
took the csr bus out of those rows, but the response and cancel nets took
the freed tracks, the guide length in the rows fell only from 35,700 to
34,500 um, and the overflow moved to a strap column in the middle of the
strip (x = 292.4 um, two edges). The strip as a whole was full, not the
edge rows alone. Lowering the M6 reserve from 15 to 10% in a trial route
gave two overflowing edges in place of one, so that was not taken.

Each overflow lay beside an M5 strap. A strap of the top climbed down to
every rail of its net, and each via stack's M4 landing takes a horizontal
track in the gcells beside the strap. Feeding the rails from M3 straps
(0.09 um wide, one V2 on each rail, and via stacks only where an M3 strap
crosses an M6 strap) gave the first global route of top_route_28 no
overflow. The repair on global routes then added about 7,200 buffers and
overflowed the route again by one edge.

Fix
---

The strip grows by one M6 strap pitch, from 97.2 to 102.6 um (380 rows),
which gives the horizontal layers about 5% more tracks over the slices.
The die becomes 695.520 x 198.720 um, since its width follows the 3.5:1
aspect ratio, and the east end with the engines and register files is
22.5 um wider. With it, the first global
route had no overflow with either strap layer (top_route_30 and
top_route_31), but the repair on global routes still overflowed the
route: by 34 edges with M5 straps (2 after a fresh route) and by 10 with
M3 straps. Limiting setup repair to failing paths (-few_cells, top_route_32
and top_route_33) cut the resized cells from about 20,700 to 330 but left 2
and 13 edges. Repairing slew after the tree with 20% in hand in place of
10% (top_route_34) left setup at +3.9 ps on global routes, and the repair
on global routes then added 6,201 slew buffers and 3,739 hold buffers and
overflowed by 8 edges.

The committed flow therefore repairs nothing on global routes. The route
stage goes from the first global route (no overflow) to detailed routing,
and sizing and buffering wait for the extracted wires in the ECO stage
(top_route_35). The ECO left three clock slew misses at the register files'
clock repeaters (71.9 ps against 60 ps), whose chains hung on tree nets
driven by a BUFx4 and a BUFx6f about 90 um away. The ECO stage now puts a
BUFx16f beside such a tree buffer (top_route_36, commit d8f9eb0).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Rails fed from
     - Other change
     - First global route
     - After repair on global routes
   * - top_route_25
     - 97.2
     - M5 pairs
     - committed flow of 4a949e0
     - 1 edge
     - not reached
   * - top_route_26
     - 97.2
     - M5, VDD and VSS 5.4 um apart
     -
     - 1 edge
     - not reached
   * - top_route_27
     - 97.2
     - M5, apart
     - csr buffers above the pins
     - 2 edges
     - not reached
   * - top_route_28
     - 97.2
     - M3
     - csr buffers above the pins
     - none, setup -79.1 ps
     - 1 edge
   * - top_route_29
     - 97.2
     - M3
     - csr buffers held in place
     - 1 edge
     - not reached
   * - top_route_30
     - 102.6
     - M5, apart
     -
     - none, setup -152.0 ps
     - 34 edges, 2 after a fresh route
   * - top_route_31
     - 102.6
     - M3
     -
     - none, setup -34.8 ps
     - 10 edges
   * - top_route_32, top_route_33
     - 102.6
     - M5 apart, M3
     - setup repair of failing paths only
     - none
     - 2 edges, 13 edges
   * - top_route_34
     - 102.6
     - M5 apart, M3
     - slew repair after the tree with 20% in hand
     - 1 edge, none (setup +3.9 ps)
     - M3: 8 edges
   * - top_route_35
     - 102.6
     - M3
     - no repair on global routes
     - none, setup +3.9 ps
     - no repair; detailed routing with no violation
   * - top_route_36
     - 102.6
     - M3
     - buffers beside the register files' clock feeds (ECO)
     - none
     - no repair; ECO routed with no violation

The buffers above the csr pins (top_route_27 to top_route_29) are not in
the flow: they did not lower the demand in the edge rows, and the repair
after the tree moved them back down to the edge. A rebuild of the committed
flow from the power grid (top_route_36) gave a routed DEF and netlist equal
to those of top_route_35, byte for byte.

Figures of top_route_36, from the flow's reports on its own extraction at
SS and FF with the grade's derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed routing
     - After the ECO
   * - Setup at SS (ps)
     - +13.3
     - +13.8
   * - Hold at FF (ps)
     - -14.5 (TNS -26.8)
     - +6.5
   * - Slew, load and fanout misses at SS
     - 164
     - 0
   * - Detailed-routing violations
     - 0
     - 0
   * - Clock latency at SS (ps)
     - 225.8 to 552.9
     - 225.9 to 559.0
   * - Clock wire above the final stage on M6-M7
     - 92.5%
     - 92.6% (11,739.9 of 12,682.0 um)
   * - Cells, standard-cell area
     - 74,224, 12,403 um2
     - 75,796, 12,489 um2

The flow's own drop analysis, on the placed top with bumps every 50 um
(set_pdnsim_source_settings, not sign-off's model), gave 0.26% (VDD) and
0.40% (VSS) with M5 straps and 0.23% and 0.23% with M3 straps, the worst
at the register files in both. These are estimates. Sign-off's IR drop
check on the routed top is in the whole run.

Not checked here: sign-off's DRC of the M3 straps and their vias, which
the router reads only through its own rules, and timing on sign-off's
extraction. Both are in the top's whole sign-off run.
