Clock tree of the slice
=======================

Runs slice_tree_1 to slice_tree_4 build the slice's tree on the placed
database of placement_1 (``make slice-cts``) and route it. Each stage times
four scenes in one session, functional and shift mode at SS with the grade's
setup derates and at FF with its hold derates, and reads the constraints
again once the tree stands, so that port budgets count from its mean
arrival.

SRAM clock pins
---------------

In slice_tree_1 the four fakeram_256x64 clock pins were taken off the clock
before the tree and put on the nearest register leaf after it. A macro clock
pin loads 25 fF, as much as fifty flop clock pins, and the leaves that took
them broke the 60 ps clock limit by far::

    g_bank[0].u_bank.u_sram_high.u_macro/clk   60.00  201.09  -141.09 (VIOLATED)
    clkbuf_leaf_14_clk_core/Y                  60.00  196.22  -136.22 (VIOLATED)

The slow leaves also pulled the mean arrival up, and with it the reference of
every port budget. Each SRAM now gets a buffer of its own, fed from the net
above the nearest register leaf, so that it arrives with the registers. Hold
into the SRAMs went from -56.6 ps to met.

Setup at SS
-----------

After the SRAM fix the slice still missed setup by 28 ps after repair, on the
cancel paths from the squash inputs into the head and tail flops of the
queues. Those paths start at the squash pins 800 ps after the mean arrival,
launched on the late side and captured on the early side of a tree of about
180 ps, so the grade's derates alone take about 30 ps of the period::

    clock network delay (propagated)   203.7   launch, reference register, late
    input external delay               800.0
    ...
    clock network delay (propagated)   146.6   capture, tail flop, early
    slack (VIOLATED)                   -11.5

Three changes closed it:

- The tree is built from LVT buffers with a 40 ps aim at the registers, which
  cut the insertion delay by about 20 ps (-28.3 to -15.5 ps).
- Gates that drive a queue's tail and last-line flops straight get one buffer
  below them. The tree builder set those flops about 10 ps before the mean,
  and the buffer brings them back. Alone it gained nothing measurable
  (-19.8 ps, within the spread of the repair from run to run).
- Repair runs at the higher effort, which closed the tree stage at +0.1 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (ps)
     - Setup routed (ps)
     - Hold routed (ps)
   * - slice_tree_1
     - first tree, SRAMs on a leaf
     - -43.3
     - not routed
     - not routed
   * - slice_tree_2
     - own SRAM buffers
     - -28.3
     - -13.4
     - +6.9
   * - slice_tree_3
     - LVT tree, gate buffers, higher effort
     - +0.1
     - +15.0
     - +6.7
   * - slice_tree_4
     - port buffers, slew margin, scan enable tree (``slice_signoff_1.rst``)
     - +9.5
     - +10.1
     - +7.3

Slice_tree_4 routed with no overflow at global route (the tightest place at
93% of what detailed routing fills) and no router violation. The clock wire
above the final stage is 93.7% on M5 and M6 (1,298 of 1,386 um); the rest is
the way down into the buffers' pins.

Notes
-----

- Hold repair adds about 1,600 buffers, about half for the scan chains, whose
  neighbours sit on different leaves, and half for the input ports, whose
  minimum delay of 0 counts from the mean arrival. Stitching the chains by
  leaf after the tree would save most of the first half.
- The flow times FF with the slow corner's cell functions. The kit's FF
  Liberty has arc groups on XOR2 and XNOR2 that the SS one lacks, which are
  passed over. Sign-off times each corner alone and is not affected.
