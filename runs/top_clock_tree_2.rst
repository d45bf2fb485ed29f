Spine and insertion delay of the top's clock
=============================================

The plan gives the top a spine on M6 and M7 with a drop to each slice's
clock pin. The first tree (run record top_clock_tree) was the tree
builder's own, from the clk_core pin on the west edge, and its latest
register saw 636 ps at SS against the 600 ps limit. Three further trees were
built on the placed top, each at the clock stage with the same repair, and
judged by the stage's report at SS (placement parasitics). The first ran on
the placement of the 75.6 um strip, the others on that of the 86.4 um strip.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register latency at SS (ps)
     - Setup / hold (ps)
     - Result
   * - top_tree_5
     - Hand-built spine: a binary tree of BUFx24 on the strip's middle line
       with repeaters from the pin to the centre and eight taps; the builder
       grew local trees below the taps and the clock gates
     - up to 991
     - -62.0 / -19.0, 8,994 hold buffers
     - not taken
   * - top_tree_6
     - Eight tap buffers on the middle line with local trees, then the
       builder's tree from the pin over the taps and the slice pins
     - 254 to 609 (slice pins at 254)
     - -105.8 / +5.8
     - not taken
   * - top_tree_7
     - The builder's own tree, as in top_clock_tree
     - 302 to 611 (slice pins at 302)
     - +0.8 / +5.7
     - not taken
   * - top_tree_8
     - The builder's own tree with a BUFx24 root and buffers at most 120 um
       apart
     - 245 to 551 (slice pins at 245)
     - -89.4 / +3.9
     - taken

In top_tree_5 the spine's cells were fixed, so repair could not size them,
and the builder balanced the slices' insertion delay (about 180 ps in their
views) only within each tap's local tree. The taps that held a slice pin
pushed their registers about 120 ps later than the others, and hold repair
took 8,994 buffers. In top_tree_6 the builder's tree over twelve far sinks
came out at 134 ps of skew. Both trees reach the far registers later than
the builder's own tree, which already runs its upper levels on M6 and M7.

The larger root and the shorter distance between buffers in top_tree_8 take
the clock to the east end 60 ps sooner. Its setup misses were all at the
scan outputs of slices 2 and 3 in functional mode::

    scan_out[13] (output)                1035.3 1124.7  -89.4 (VIOLATED)
    scan_out[12] (output)                1035.3 1103.4  -68.1 (VIOLATED)

These paths, like the slices' scan inputs, carry nothing while scan_en is 0,
and the functional constraints now give them two cycles with a written
reason; the shift mode times them as before.

Open: the plan's hand-built spine with drops to the slice pins is not in the
layout. The tree is the builder's, with its upper levels on the allowed
layers, and the flat insertion delay is measured on the routed top.
