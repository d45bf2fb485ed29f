Placement of the top level
==========================

These runs take the top from synthesis to detailed placement (``make
top-detail``) against the placed slice's views. Before them, the top held
76,120 cells after placement and repair, 34,000 of them repair buffers, on a
netlist of 43,700 cells. Every figure below comes from one set of slice views
and four placement threads, and the numbers move at another thread count.

Cause
-----

We traced each repair buffer back to the cell or port that drives its net
and grouped the nets by the units at both ends. Three things stood out.

- Timing-driven global placement made its own repairs at its first timing
  pass, while the cells were still spreading, and kept them. That added 38%
  to the cell area (37,000 buffers) before any detailed repair, placed for
  wires that later moved.
- Nothing held the units where the data flow puts them. The stream engines
  sat in the west half of the strip, over 350 um from their register files,
  each slot port was stretched over 190 to 290 um, and the lane selection
  and the response select gathered in the middle, so that their outputs ran
  back out to the slices. The engines, fabric port and slot ports alone carried
  10,000 buffers.
- Setup repair has a buffering pass that rebuffers thousands of nets on
  paths that already meet. On one placement it added 11,000 buffers, against
  2,700 without that pass and at the same slack, while fewer than 130 ends
  missed before it.

Fix
---

- North pins. Each slot's 270 pins are spread over its own slice (one every
  0.408 um) and the fabric's 266 over the east end (0.297 um), in the same
  order as before.
- Register files. The four fakeregfile_128x64 stand in one column against
  the east edge, all facing west into the stream engines. The ingress pair is
  on top, next to the arbiter that reads it in the cycle of its pick.
- Guides. During global placement each unit is held in a region, found by
  instance name or, for the request crossbar, by tracing each lane
  register's input cone. The slot ports take the top 27 um over their slice,
  the lane selection and registers the 16 um under them, and each response
  half a box on the slices' edge centred between its two slices' response
  pins. The round robin and grants, which every requester reaches and hears
  back from in one cycle, go over the gap between slices 1 and 2. The
  engines, arbiter and fabric port take the east end and the register port
  the west end. The regions are removed before repair, so that buffers and
  legalization are free.
- Placement changes no cells, and synthesis's 1,700 fanout buffers are
  removed before it, so that every buffer is chosen on final positions.
- Setup repair first runs without its buffering pass, and the full repair
  runs only if that leaves a miss.
- A scan chain could end on two synchronizer first stages in a row, which
  sit together at the west pins. The last other flop of such a chain now
  moves to its end.

Results
-------

Timing is at SS with the grade and ideal clocks. Routing figures come from a
global route of the detailed placement, which we ran only as a check.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Cells after detailed placement
     - 76,120
     - 61,882
   * - Repair buffers
     - 34,007
     - 19,597
   * - Cell area (um2)
     - 10,785
     - 10,318
   * - Utilization, cells and macros over the core
     - 52.7%
     - 52.2%
   * - Worst slack, setup (ps)
     - +1.9
     - +25.9
   * - Total negative slack (ps)
     - 0
     - 0
   * - Slew, load and fanout violations
     - 0
     - 0
   * - Wire length, placed (um)
     - 987,156
     - 980,505
   * - Wire length, global route (um)
     - 1,213,012
     - 1,347,668
   * - Share of the die above detailed-route capacity
     - 5.4%
     - 8.5%
   * - Largest legalization move (um)
     - 18.2
     - 11.8
   * - Floorplan check
     - passed
     - passed

The buffers fell in every group the guides hold and rose only on the request
buses, which now run the length of the strip to the lanes over each slice.

.. list-table::
   :header-rows: 1

   * - Nets
     - Before
     - After
   * - Slot ports, inside
     - 6,433
     - 2,545
   * - Response select and its buses to the requesters
     - 5,911
     - 4,201
   * - Request buses to the lanes
     - 3,816
     - 4,374
   * - Engines, arbiter and fabric port
     - 3,655
     - 880
   * - Slice responses into the response select
     - 3,179
     - 1,267
   * - Lane selection
     - 2,933
     - 910
   * - Slot pins
     - 2,707
     - 1,114
   * - Register port and csr bus
     - 1,449
     - 1,415
   * - scan_en
     - 1,260
     - 992
   * - Lane registers to the slice pins
     - 1,114
     - 1,067
   * - Cancels, resolutions and the rest
     - 1,536
     - 832

The worst ends after the change are the slices' scan ports on the west edge,
then the fabric ready and the response buses::

    scan_out[15] (output)                 585.0  559.1   25.9 (MET)
    u_slice3/scan_in[3] (lsu_slice)      1088.1 1038.5   49.6 (MET)
    u_fabric_port.fab_in_tready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1179.1 1049.9  129.2 (MET)
    u_slot3.rsp_data[23]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1165.1 1013.7  151.4 (MET)
    u_slice0/squash_stream[6] (lsu_slice)  961.1  728.8  232.2 (MET)

Trials
------

We judged each step after global placement, with the detailed stage's first
slew and load repair and a global route where routing was in question. The
slice views were rebuilt between the third and fourth trial, so only the
rows after it compare with the table above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Found
     - Kept
   * - Placement without its own repairs, old floorplan
     - 26,400 buffers after detailed placement, and slews up to 1 ns left
     - yes
   * - Guides with placement's repairs on
     - buffers pushed out of the guides to any free room, slack -694 ps
     - no
   * - Lane selection guided as a whole
     - grant round trip to the east end -431 ps after slew repair
     - no, round robin to the middle
   * - Response halves narrowed to 86 um
     - 24,400 buffers
     - yes
   * - Core side of the register port guided to the middle
     - register reads at -241 ps after slew repair, 31,700 buffers
     - no
   * - Setup repair without its buffering pass first
     - 21,700 buffers, same slack
     - yes
   * - Global route of that placement
     - 1.70 million um of wire, 12% of the die above capacity
     - no
   * - Lanes under the slot ports, halves 32 um tall on the slices' edge
     - 1.35 million um, 8.6%
     - yes
   * - Halves 151 um wide
     - 1.37 million um, slack -630 ps after slew repair
     - no
   * - Round robin over the gap between slices 1 and 2
     - 1.34 million um, 8.4%
     - yes

A make run from the floorplan takes 2.5 minutes on four threads, most of it
in the two global placements (55 s each).

Not checked
-----------

- Clock tree, routing and hold were not run on this placement. The global
  route above ended without overflow, but it needs 11% more wire than before
  and its tightest spots sit over the data pins of slices 1 and 2, where the
  slice responses meet the response halves. Detailed routing may find this
  harder than the old placement.
- The buffer count depends strongly on setup repair. With the same guides,
  small changes moved it by 2,000 to 9,000, and the pass without buffering
  still buffers in some rounds. The slew repair alone adds about 19,500.
- The worst paths are the scan ports of slices 2 and 3, 400 to 500 um from
  the west edge under the functional 625 ps budget. After slew repair they
  miss by 270 ps, and they are what sends setup repair into its buffering
  pass.
- Register reads go from the west end to the engine registers at the east
  end and back in one cycle (about 680 um). They meet here with the core side
  of the register port left free, and fail if it is held in one place.
- The north pins are no longer evenly spread, which the DSP core's pin plan
  must follow.
