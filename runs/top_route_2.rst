Global route of the top, second series
======================================

Runs top_route_3 to top_route_17 took the top from floorplan to global
route after top_route_2 (run record top_route_1), each with the whole flow
and a stop on any overflow. Global routing used M2 to M7. The table gives
the change that each run tried and the overflow that its first global route
left.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (gcell edges)
     - Tightest area
   * - top_route_3
     - Strip 86.4 um in place of 75.6 um (die 635.0 x 181.4 um)
     - 348
     - (222.3, 119.7), 110%
   * - top_route_4
     - Second global placement routability-driven
     - 136
     - (220.0, 96.9), 105%
   * - top_route_5
     - Response select 151 um wide and 5.4 um clear of the slices' edge,
       routability aim 0.9
     - 377, not taken
     - (380.8, 102.6), 105%
   * - top_route_6
     - Cells kept 5.4 um off the register files' pins, soft blockages over
       the channel mouths; horizontal layers keep 80% of their tracks
     - 265 (231 with 80% on M4 alone)
     - (220.0, 98.0), 106%
   * - top_route_7
     - Slice data buses spread along the slice's edge (slice rebuilt)
     - 5
     - (407.0, 141.4), 105%
   * - top_route_8
     - As top_route_7, horizontal layers at 80%
     - 1, the clock drop to slice 0
     - (293.0, 131.1), 110%
   * - top_route_9
     - Drop buffers above the slice clock pins
     - 3, the same drop among them
     - (407.0, 140.2), 113%
   * - top_route_10
     - M7 straps moved clear of the slice clock pins; register port fix
       in the RTL
     - 30
     - (368.2, 96.9), 111%
   * - top_route_11
     - Response band 51.3 um (of 86.4); in parallel a strip of 97.2 um
     - 108; 59
     - (181.3, 98.0), 110%
   * - top_route_12
     - Horizontal layers at 85%
     - 10; 5
     - (180.1, 98.0), 113%
   * - top_route_14
     - M5 straps every 10.8 um in place of 5.4 um; register files on M4
       tracks
     - 11
     - (266.8, 152.8), 114%
   * - top_route_15
     - Bands back to 27, 18.9 and 40.5 um; in parallel a strip of 97.2 um
       with a response band of 51.3 um
     - 4; 0
     - (348.8, 98.0), 115%
   * - top_route_16
     - 100 rounds against overflow, strip of 86.4 um
     - 4
     - (267.9, 131.1), 116%
   * - top_route_17
     - Strip of 97.2 um, no setup repair on global routes
     - 0, and 3 after slew and hold repair
     - (348.8, 98.0), 115%
   * - top_route_18
     - As top_route_17, with every net routed afresh after repair
     - 0, and 3 after repair and the fresh route; setup -255.4 ps on
       global routes
     - (348.8, 98.0), 115%
   * - top_route_19
     - M4 closed to routing in the register files' first 0.1 um, setup
       repair on global routes limited to failing paths; not taken
     - 7
     - (266.8, 155.0), 115%
   * - top_route_20
     - Setup repair on global routes limited to failing paths alone, the
       whole flow at 10 threads; not taken
     - 10
     - 
   * - top_route_21
     - Trial: route stage of the flow on top_route_20's tree, overflow stop
       taken out, M4 closed in the register files' first 0.1 um
     - 6 after repair; 3,262 detailed-routing violations, all at the
       register files
     - 
   * - top_route_22
     - Trial: as top_route_21, M4 closed over the whole register file
     - 5 after repair; no detailed-routing violation, setup +44.4 ps,
       hold +4.0 ps
     - 
   * - top_route_23
     - The committed flow (M4 closed over the register files), placement of
       top_route_15 and tree at 10 threads
     - 1 on the first route
     - (195.5, 153.9)
   * - top_route_24
     - As top_route_23, with every net routed afresh at 90% of the
       horizontal tracks where a route overflows; not taken
     - 2 on the fresh first route
     - (379.1, 96.9), (195.5, 149.3)

Causes
------

Three causes stood behind the overflow, found from the congestion reports.

- The slices' pin placer had put all 512 data pins of a slice in 40 um of
  its 110 um edge, so the top's wires from them turned along M4 in the first
  gcell rows above the slice. Spreading them took the overflow from 136 to 5
  edges (top_route_7).
- The top's M5 strap pairs had via stacks down to the M2 rails at every row,
  and nearly every gcell that still overflowed, by one track, held such a
  pair. One slice clock pin lay under an M7 strap pair, which left its drop
  no way down (top_route_8 to top_route_10).
- Setup repair on global routes sized cells all over the strip: in
  top_route_15 with the 97.2 um strip it took a route with no overflow to
  387 overflowing edges after the incremental update.

A few gcells along the slices' edges stayed one track over at 86.4 um, with
every setting above. The strip is now 97.2 um, with the response band at
51.3 um, and setup is repaired in the ECO stage on extracted wires. The first
global route then has no overflow, but the slew and hold repair on global
routes adds about 8,300 buffers (most on long wires over the slices, which
repair buffers for sharper edges) and 2,850 hold buffers, and three gcell
edges end one track over (379.1, 95.8), (368.2, 96.9) and (152.2, 151.6).
The flow stops there, so the top has no detailed route yet.

A trial of top_route_18's state with the stop taken out (not part of the
flow) showed the cost of leaving setup to the ECO: on global routes setup
was -169.3 ps before repair and -255.4 ps (TNS -18.1 ns) after the slew and
hold repair. The worst paths are the cross-slice cancels, such as slice 3's
res_a_stream[1] to slice 0's squash_stream[13], where 370 um of wire behind
16 small slew buffers took 775 ps against about 440 ps for repeaters sized
for delay::

    u_slice3/res_a_stream[1] (lsu_slice)     358.5
    ... 16 buffers (BUFx2 to BUFx5) ...
    u_slice0/squash_stream[13] (lsu_slice)  1132.7   data arrival time
    max_delay 1110.0, library setup time -181.7
    slack (VIOLATED)                          -204.3

Setup repair on global routes is therefore back in the flow, and the top
stops at the overflow that it brings. The next step is to give the 48
cancel nets and the other long strip nets buffers sized for delay on M6
and M7 before repair, so that repair has less to size, and to take the
remaining overflow from there.

The same trial went on to detailed routing, which stopped after four
rounds with 1,326 violations, 1,200 of them on M4 at the register files'
west edges. The files' view leaves M4 open in its first 0.1 um, where its M4
supply strips start 48 nm from the edge and 24 nm beside the signal pins,
and the router ended pin wires inside that strip::

    Metal Spacing   net:VSS net:net383859   (663.635, 101.040) M4
    Lef58EolKeepOut net:VDD net:net383845   (663.654, 100.656) M4

Putting the files on the M4 tracks did not change this. Closing that strip
to routing (top_route_19) was judged at global route, where the first route
came out with 7 overflowing edges against none, so it was not taken.

A second trial (top_route_21, not part of the flow) ran the committed route
stage on top_route_20's tree, with setup repair on global routes and with
the overflow stop taken out, and closed that strip to routing as a trial
setting. After repair on global routes, setup was +11.2 ps and hold +4.1 ps,
so the route gate passed. Detailed routing stopped after five rounds with
3,262 violations, every one of them at the register files (x above 655 um);
the rest of the die, the strip's overflowing gcells included, routed clean.
The blocker for a routed top is therefore the register files' pin access,
not the strip's overflow, and closing the strip made the register files
worse (3,262 against 1,200).

A third trial (top_route_22, same state and settings) closed M4 over the
whole register file instead, as the SRAM's view already has it, by adding
the obstruction to the cell's view in the session. Detailed routing then
ended with no violation, the strip's overflowing gcells included (five
edges one track over after repair on global routes). On extracted
parasitics the flow's report read::

    func_slow   setup worst    44.4 ps  total       0.0 ps
    func_fast   hold  worst     4.0 ps  total       0.0 ps
    cells 91212, 12658 um2 (no taps, fillers or macros)
    network latency 252.0 (u_slice2/clk_core) to 559.9 ps
    clock wire above the final stage: 12182.0 of 13147.4 um on M6-M7 (92.7%)

with three clock slew misses at the register files' clock repeaters (75 ps
against 60 ps). The route and ECO stages now close M4 over the register
files. The committed flow still stops on the overflow of the global route,
so the top's routed database, ECO, GDS and sign-off run wait for the next
pass. In top_route_23 and top_route_24 the last overflowing gcells lay again
in columns of the top's M5 strap pairs (x = 195.8 and 379.4 um), whose via
stacks to the rails take M4 tracks; a route that counts 90% of the
horizontal tracks still left two of them one track over.

The layout tools' results depend on the thread count. top_route_15 ran
to the tree at 6 threads, and top_route_17 and top_route_18 ran the route
stage at 12. With the flow's fixed count of 10 threads, which reproduces the
signed-off slice exactly, the same settings give 10 overflowing edges on the
first global route (top_route_20), so the first route without overflow is
not a property of the committed flow.

Not run: detailed routing from a route without overflow, the ECO, the
top's GDS and its sign-off run.

The first detailed routing of such a route (top_route_4, with the overflow
check taken out as a trial) left 1,792 violations after three rounds, 1,300
of them at the register files' pins, whose 144 nm pitch lay off the M4
tracks. The register files now sit on the tracks.
