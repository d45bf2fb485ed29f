Sign-off of the routed slice
============================

Runs slice_signoff_1 to slice_signoff_4 judged the routed slice with
``signoff run signoff/lsu_slice.toml --only slack,electrical,clocks,routing``
after each change of the back end. Slack, clocks and routing passed every
time. Electrical failed three times, each time for a different cause.

slice_signoff_1::

    fail slew/func/SS: 5 pins over; worst rebuffer166/A 0.09485 ns (at most 0.09)
    fail port_buffers: 35 ports meet logic with no buffer or pad between:
         csr_valid, req_a_valid, req_b_valid, squash_epoch[10], squash_epoch[11] and 30 more

slice_signoff_3::

    fail slew/func/SS: 8 pins over; worst rebuffer31/A 0.1126 ns (at most 0.09)

Causes and fixes
----------------

- Port buffers. Setup repair rebuilds the logic behind the squash and valid
  inputs and drops the buffer that synthesis put there, and some csr outputs
  were never buffered. Every port now gets a buffer before the tree where it
  meets anything else, and repairs keep port buffers from then on.
- Slew on ordinary nets. The router's extraction and sign-off's differ by a
  few percent on long nets, and repair aimed at the 90 ps limit exactly.
  Every repair of slew and load after the tree now keeps 10% in hand.
- Slew on the scan enable tree. scan_en is held constant in both modes, and
  the flow's timer gives the nets behind a constant no slew (5.4 ps where
  sign-off reads 112.6 ps behind an INVx1 driving 7.3 fF), so no repair
  touched them. Each repair stage now lifts the constant, repairs slew and
  load, and reads the constraints again.

Result
------

The port buffers cost about 5 ps on the cancel paths, which still met.

.. list-table::
   :header-rows: 1

   * - Item
     - slice_signoff_1
     - slice_signoff_4
   * - Setup at SS (ps)
     - +15.6
     - +13.3
   * - Hold at FF (ps)
     - +4.7
     - +6.9
   * - Pins over the 90 ps slew limit
     - 5
     - 0
   * - Ports without a buffer
     - 35
     - 0
   * - Clock skew, mean insertion at SS (ps)
     - 32.6, 181.7
     - 30.8, 181.1
   * - Port skew (ps)
     - 18.2
     - 15.9
   * - Clock slew at TT (ps)
     - 27.3
     - 27.6
   * - Router violations
     - 0
     - 0
   * - Wire length (um)
     - 148,221
     - 153,404

Not run here: the function, logic, layout, deck and project groups of
sign-off, which need the whole run (drc and lvs among them).
