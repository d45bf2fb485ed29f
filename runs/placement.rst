Placement of both levels
========================

Run placement_1: ``make slice-detail top-detail`` on the RTL with inferred
clock gates and QUEUES_PER_SLICE = 32, at SS with the long-life grade, scan
flops and clock gates in, 40 ps setup uncertainty, ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Cells placed
     - Utilization
     - SLVT
   * - lsu_slice
     - -6.9
     - -403.5
     - 18,191
     - 57%
     - 21.4%
   * - alnair_lsu
     - +47.6
     - 0
     - 70,130
     - 53%
     - 5.3%

Slice. Every failing path starts at a squash input, which the slice's budget
gives 800 ps after the clock, and runs through the squash tracker and the
pointer loop's commit into the head and tail flops of one queue::

    squash_epoch[10] (in)                       811.6
    u_squash_tracker  AO33x2 AND5x1 OR3x1 OR2x2  935.8
    u_pointer_loop    AO21x2 NOR2x2 + 2 buffers 1031.3
    u_queue_state     AND3x4 NOR2x2 OA211x2 ... 1192.2
    g_queue[13].tail[6] D, required             1185.3   slack -6.9

The cancel path is the slice's longest by design. The miss is within 5% of
the period, so the RTL stays as it is, and the clock tree and routing are
judged next.

Top. The worst setup paths are the cross-slice cancel wires, bounded at
1,110 ps from a slice's res pins to another slice's squash pins, with 142 ps
to spare. Placement and repair grew the top from 43,700 synthesized cells to
70,130, about 26,000 of them buffers on the strip's long wires and on the
route from the stream engines, which the placer pulled to the west end, to
their register files at the east end. Eight nets from the stream arbiter to
an egress register file break the 90 ps transition limit (up to 1,048 ps).
The engines' placement is the next fix at the top.

Not checked at this stage: hold, clock skew and insertion, the shift mode's
timing, congestion, and anything after detailed placement.
