Top hold: buffer classes, causes and one attempt
=================================================

The routed top of top_route_39 (commit ed60998, signed off as
top_signoff_whole_3) holds 9,098 hold buffers in 736.3 um2, 5.8% of its
12,772 um2 of cells. The clock stage added 4,561 of them with no margin, and
the ECO 4,537 with 10 ps in hand. We sorted them from the final netlist by
what each chain of hold buffers drives and by where its data comes from, and
read the worst paths of each class at FF in the timer (top netlist, the
slice's timing view, the sign-off run's parasitics, the func constraints).

Classes
-------

.. list-table:: Hold buffers of top_route_39 by the pins that they serve
   :header-rows: 1

   * - Served pins
     - Clock stage
     - ECO
     - Total
   * - Scan inputs (SI) alone
     - 1,067
     - 2,598
     - 3,665
   * - Functional pins
     - 3,494
     - 1,939
     - 5,433
   * - All
     - 4,561
     - 4,537
     - 9,098

By source, 3,409 of the buffers sit behind top input ports (2,283 behind
slotN_req_data, 680 behind fab_in_tdata, 207 behind slotN_req_queue, the rest
behind cfg_*, scan_in and slotN_req_op). The other large sources are the op
window registers of the slot ports (1,839 behind entry_data, 644 behind
rsp_data, 329 behind issue_data), most of them on scan paths, and the fabric
port's skid, output and waiting registers (723).

Causes
------

- Scan order. The chains are stitched in placement order before the tree is
  built. Neighbours on a chain often hang on branches that part near the
  root, so shift hold needs buffers at their scan inputs. 2,357 of the
  ECO's buffer chains end on an SI pin.
- Input ports. An input's minimum delay is 0 from the mean clock arrival,
  which the constraints take at a register near the mean
  (u_slot0.entry_queue[6][0], 262.8 ps at FF with the early derate). A
  capturing register of the same slot sees its clock at 313.8 ps with the
  late derate (0.95 against 1.1025 over some 280 ps of insertion), and a
  port has no common clock path to take back. Each such input needs about
  60 ps, about five BUFx2. The cause is the top's insertion delay under the
  grade's derates.
- Register to register inside the top. u_slot2.entry_data[5][0] and
  u_slot2.issue_data[0] stand 13 um apart but sit under different clock
  gates, whose branches part at the fourth of twelve levels. The common path
  takes back only 14.1 ps of pessimism.
- Register files. The worst hold end of sign-off (+6.7 ps at FF) is the
  fabric ingress register file: u_fabric_port.skid_data[126] launches at
  266.1 ps and the macro's wclk arrives at 356.1 ps through its own tap and
  two buffers, 90 ps later, against a hold time of 50 ps in the macro's
  model.

Attempt: scan chains stitched again in the order of the tree
-------------------------------------------------------------

In a scratch copy of the flow, the clock stage stitched the top's own 13
chains again after the tree was built. Each chain kept its flops and its
halves (out east, back west); within a half the flops were sorted by their
path down the tree, so that flops on one leaf stayed together and the chain
moved between leaves that share the deepest branch. The stages after it were
unchanged.

.. list-table:: Flow figures of the top, scan order by placement and by tree
   :header-rows: 1

   * - Figure
     - top_route_39 (placement order)
     - Tree order (scan_order_trial)
   * - Hold buffers after the clock stage
     - 4,561
     - 3,564
   * - Repair buffers after the clock stage
     - 443
     - 1,787
   * - Hold buffers after the ECO
     - 9,098
     - 7,269
   * - of which serve SI pins alone
     - 3,665
     - 906
   * - Cells after the ECO
     - 79,004
     - 77,089
   * - Cell area after the ECO (um2)
     - 12,772
     - 12,745
   * - Setup at SS, flow
     - +11.8 ps
     - +29.3 ps
   * - Hold at FF, flow
     - +9.2 ps
     - +9.5 ps
   * - Routing violations
     - 0
     - 0

The attempt was not taken. A sign-off run of the timing and logic groups on
the scratch layout failed the equiv check: 147 registers of u_slot0 (its
entry_loaded bits and all issue registers) had next states that differ from
the synthesized netlist. The restitch itself changes no functional pin: a
comparison of the netlists just before and after it, through buffers, found
no functional connection changed. The clock stage's repair of that run took
a repair step back (its log reads "The repair is taken back ... It is tried
again with no logic written anew") after it had rebuilt 989 cones of logic,
which the signed-off run never did, and a second try with the scan input
buffers kept did the same and rebuilt logic at the gate of port
slot0_rsp_ready. The fault was not traced further, and the scan order stays
as it was. The tree order is the next step for shift hold once the repair's
take-back is avoided or understood.

Flat against view-based hold
----------------------------

Sign-off read hold +6.7 ps at FF (into a register file) and the flat check
of own_checks_1 +1.6 ps, on u_slice0/u_response_stage.rsp_a_data[114] to
u_xbar_response.g_half[0].u_half.bus_data[626]. The timer reports of that
path in both readings show where the 5.1 ps came from. The view-based
reading gives the path +23.3 ps. The flat reading loaded the slice's last
buffer (rebuffer1434) with 0.77 fF, the pin capacitance of its two loads at
the top, and no wire at all, where the top's SPEF gives that net 9.42 fF.

The flat session read each slice's SPEF with read_spef -path and the top's
SPEF after it. Each net that crosses a slice's edge then kept only the top's
half of its network, whose driver is the slice's pin, a hierarchical pin in
the flat netlist, so the driver inside the slice saw no wire on either side
(the timer lists 2,796 partly annotated drivers, every boundary net with
wire on both sides). Top drivers into a slice lost the slice's half the same
way, and so did the clock nets into the slices.

The flat check now reads one SPEF a corner that ``scripts/flat_spef.py``
stitches from the top's and the four slices', with each boundary net joined
at the slice pin (commit a9c53ea). On the databases of top_signoff_whole_3:

.. list-table:: Flat timing, split and stitched parasitics
   :header-rows: 1

   * - Figure
     - Split (own_checks_1)
     - Stitched
   * - Traced path, hold at FF
     - +1.6 ps
     - +22.5 ps (view-based +23.3 ps)
   * - Worst hold at FF, func
     - +1.6 ps
     - +5.4 ps, slot2_req_data[33] to u_slot2.entry_data[2][33]
   * - Worst hold at FF, shift
     - +1.6 ps
     - +8.2 ps, slot1_rsp_ready to u_slot1.taken_entry[2]
   * - Worst setup at SS, func
     - +36.6 ps
     - +36.6 ps
   * - Cross-slice cancel at SS
     - +90.4 ps
     - +62.4 ps
   * - Register bus to slice 3 at SS
     - not reported
     - +174.9 ps
   * - Worst data transition at SS
     - below 90 ps
     - 131.7 ps, on tie-low csr_rdata outputs of the slices

On the traced path the capture clock, the common path and the derates are
the same in both readings. The 0.8 ps left is on the launch side: the view
charges its output arc with the lumped 11.6 fF, where the flat cells drive
the distributed wire. The worst flat hold is now on an input port, whose
budget counts from a register near the mean clock arrival; the flat reading
takes that mean over the slices' registers too, so the port figures of the
two readings differ by the reference register that each picks.

The hand-off should trust the view-based figures of sign-off for the
block's own paths, since the stitched flat reading now agrees with them on
the boundary nets within 1 ps, and it takes the port budgets as the
integration notes give them. The transitions above 90 ps are on nets that a
tie cell holds at 0 through small buffers; they never switch, and they are
listed as missed in the grade report's flat column.

Not done
--------

- The insertion delay, which sets the input ports' hold need, was not
  lowered: a hand-built spine to the slices is the plan's answer and is not
  built.
- The register files' clock pins were not balanced against their launching
  registers.
- The split high in the tree between registers of one slot port was not
  changed.
