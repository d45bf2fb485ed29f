Clock tree of the top
=====================

Runs top_tree_1 to top_tree_4 build the top's tree against the routed
slice's timing views (slice_tree_4), in the same four scenes as the slice.
The slices stay on the tree, which balances their clock pins by the
insertion delay of their views (144 to 190 ps at SS). The four
fakeregfile_128x64 come off the clock before the tree and get buffers of
their own after it, as the slice's SRAMs do.

Register files
--------------

The register files sit at the east end, 23 to 94 um from the nearest
register leaf, and each has two clock pins of 25 fF. One buffer beside the
leaf, driving the whole way, left the pins at 171 to 321 ps of slew and the
egress buffer at 694 ps of insertion::

    u_fabric_port.g_egress[1].u_egress.u_macro/wclk   60.00  321.14  -261.14 (VIOLATED)

Now a far register file gets a repeater every 40 um and is fed one level
higher up the tree for each repeater. The register files then arrive at 559
to 575 ps at SS, within the registers' own range, and no clock pin is over
the limit.

Result
------

On the placement of 02:38 (top_tree_4):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup at SS (ps)
     - -52.9 (TNS -267.9)
   * - Hold at FF (ps)
     - +5.9
   * - Register arrival at SS, mean and range (ps)
     - 559.8, 537.5 to 578.7
   * - Register arrival at FF, mean and range (ps)
     - 349.0, 337.0 to 360.8
   * - Latest register arrival at SS, late side (ps)
     - 636.3
   * - Slice clock pins at SS, early side (ps)
     - 319.1
   * - clk_cfg arrival at SS (ps)
     - 103 to 147
   * - Hold buffers
     - 5,530
   * - Cells, area (no taps, fillers or macros)
     - 69,828, 10,989 um2

The failing setup ends, all after repair::

    u_slice3/scan_in[2]                      -52.9
    u_core_reset.first_stage$_DFF_P_/D        -36.5
    u_slice3/scan_in[0]                      -36.5
    u_register_port.u_cfg_reset.first_stage  -34.7
    u_slot0.entry_data[6][125]$_DFFE_PP_/D     -5.3
    u_slice2/scan_in[3]                       -2.0

Open items
----------

- The scan inputs of slice 3 take 625 ps at the west edge and the slice's
  own view asks for them 625 ps after its clock, which leaves nothing for
  the 400 um to the slice. The path matters only in shift mode, where it has
  8 ns to spare. The functional constraints need an exception with its reason
  or a shorter budget.
- The reset pins reach their synchronizers under a 1,250 ps bound that
  counts from the port's 625 ps input delay, without the clock's latency. With
  the tree at about 560 ps the bound misses by 35 ps.
- The latest register sees 636 ps on the late side at SS, over the 600 ps
  limit, and 579 ps midway between the early and late sides. clk_core enters
  at the west edge and the stream engines sit at the east end, 590 um away.
- The top has three inputs that nothing reads (cfg_addr[1:0], fab_in_tlast).
  Once their delays refer to a register of the tree, the layout tool counts
  them as untimed ends, so the top's stages leave out that check.
