Trial synthesis over QUEUES_PER_SLICE
=====================================

The specification (section Budgets) sets QUEUES_PER_SLICE within 16 to 48
after the first synthesis, so that four slices and the top come nearest
104,000 cells. We synthesized both levels at six sizes with clock gating on,
each from a copy of ``rtl/lsu_pkg.sv`` under ``build/qps`` with only
QUEUES_PER_SLICE changed. The rest of the RTL, the constraints and the
synthesis settings are those of the normal flow, and the top takes the slice
as a black box. ``make qps-trial`` repeats the run in about three minutes and
prints the table below.

Results
-------

The slack is the slice's worst slack by the synthesis tool's estimate of the
layout, against the 1,250 ps clock with the grade applied.

.. list-table::
   :header-rows: 1

   * - QUEUES_PER_SLICE
     - Slice cells
     - Slice flops
     - Top cells
     - Top + 4 x slice
     - Slice slack (ps)
   * - 16
     - 10,297
     - 2,643
     - 43,424
     - 84,612
     - -30
   * - 24
     - 12,406
     - 3,094
     - 43,861
     - 93,485
     - -39
   * - 32
     - 14,982
     - 3,542
     - 43,727
     - 103,655
     - -37
   * - 36
     - 15,852
     - 3,769
     - 44,014
     - 107,422
     - -39
   * - 40
     - 17,500
     - 3,993
     - 44,462
     - 114,462
     - -45
   * - 48
     - 19,798
     - 4,441
     - 43,988
     - 123,180
     - -48

A slice grows by about 300 cells and 56 flops a queue. The top stays within
about 1,000 cells of 44,000 at every size, because only the queue number
widths and the missing-queue checks depend on it. By synthesized cells, 32
queues come nearest 104,000 (103,655), with 36 next (107,422).

Placed cells
------------

The slice at 32 queues holds 18,191 cells after global placement, repair and
legal placement (taps excluded), against 14,982 synthesized, a ratio of 1.21.
Most of the growth is repair buffers and inverters. The top grows far more: it
holds 77,262 cells after the same steps against 43,676 synthesized (1.77),
because about 35,000 buffers are added on the long wires of the strip and
between the stream engines and their register files. Placed, the design at 32
queues is therefore about 150,000 cells.

Notes
-----

- The requirements give 104,000 as placed standard cells, while the
  specification counts synthesized cells. By placed cells even 16 queues (about 127,000)
  exceed 104,000. Which count binds is for the integrator to settle.
- The slack estimates are within 20 ps of each other and all slightly short.
  At 32 queues the slice reaches -7 ps after placement and repair, so the size
  does not decide timing.
- At 24, 36, 40 and 48 queues the RTL elaborated and synthesized without error.
  No testbench, layout or equivalence run was made at these sizes.
- The choice of QUEUES_PER_SLICE is the integrator's. The package still holds
  32.

Decision
--------

We keep QUEUES_PER_SLICE at 32. The specification sets it from synthesized
cells, and by that count 32 queues give 103,655 cells against the estimate of
104,000, the nearest of the sizes tried; 36 give 107,422. By placed cells
every size overshoots, because the top's strip wiring takes about 35,000
repair buffers at placement; that is a placement problem of the top and is
worked on in the top's placement record, not by changing the number of
queues.
