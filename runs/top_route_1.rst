Global route of the top
=======================

Runs top_route_1 and top_route_2 took the top's clock-tree database into
global routing on M2 to M7, with the platform's 25% reduction of every layer.
Both ended with overflow, and the stage stopped before repair and detailed
routing.

.. list-table::
   :header-rows: 1

   * - Layer
     - top_route_1 usage
     - top_route_1 overflow
     - top_route_2 usage
     - top_route_2 overflow
   * - M2
     - 30.0%
     - 6,243
     - 29.2%
     - 36
   * - M3
     - 27.0%
     - 3,808
     - 18.8%
     - 1
   * - M4
     - 36.8%
     - 6,385
     - 37.1%
     - 160
   * - M5
     - 23.3%
     - 3,263
     - 14.8%
     - 0
   * - M6
     - 35.7%
     - 6,475
     - 36.7%
     - 43
   * - M7
     - 19.0%
     - 4,429
     - 8.7%
     - 0
   * - Total (tracks)
     -
     - 30,603
     -
     - 240

top_route_1 (placement of 02:09)
--------------------------------

The die as a whole used 28% of its tracks, so the overflow was local::

    [INFO GRT-9011] Tightest area (230.3, 92.3) (232.6, 94.6) um: 144% of what
    detailed routing can fill; 5.2% of the die is above 100%.

Summed by place, almost all of it lay in the band from the slices' north edge
(y = 94 um) to 30 um above it, over slice 1 and over the gap between slices
2 and 3. Each slice brings about 650 pins onto that edge, and the crossbar
lanes, the first response stage and their repair buffers sat right above
them. The top's placement then got guides for the strip's bands.

top_route_2 (placement of 02:38)
--------------------------------

The guides took the overflow down by a factor of 120, to 240 tracks on 204
gcell edges, all but one of them horizontal::

    [INFO GRT-9011] Tightest area (221.2, 119.7) (223.4, 122.0) um: 107% of what
    detailed routing can fill; 0.4% of the die is above 100%.

It lies in two columns about 25 um wide that run up the strip, at x = 200 to
225 um (over slice 1) and x = 375 to 400 um (over the east side of slice 2).
The nets through them are the response crossbar's buses (about a third) and
repair buffers on long wires (about two thirds). The vertical layers are
little used (M7 8.7%, M5 14.8%), while M4, the strip's main horizontal
layer, carries 24 wires on 21 tracks at the worst edges.

Two reasoned changes were tried on global routing alone, and neither was
taken:

- 100 rounds of congestion repair in place of the default early end: 233
  tracks left.
- 15% in place of 25% reduction on M4 and M6: 114 tracks left, but 1.5% of
  the die above 100% against 0.4%, so the route only moved the crowding.

Next step
---------

The horizontal tracks of those two columns are short by about 15%. It needs
the strip's placement to spread the buses that cross there over more of its
height, or more height, not a routing setting. Detailed routing was not
started, so the top has no routed database, ECO, final DEF or GDS yet.
