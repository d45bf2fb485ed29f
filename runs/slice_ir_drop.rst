Static IR drop of the slice
===========================

Run slice_ir_2 rebuilt the slice from the power grid with M5 straps every
2.7 um in place of 5.4 um, and ran sign-off's slack, electrical and ir
checks on it (``signoff run signoff/lsu_slice.toml --only
slack,ir,clocks,electrical``). Run slice_ir_3 added 10 ps to the setup margin
of the repair after the clock tree and 5 ps to that of the ECO, and ran the
slack, clocks and ir checks again.

Cause
-----

The worst point of slice_signoff_whole_1 (0.587%, 4.11 mV) lay in the
datapath channel between the two SRAMs of bank 1. The channel is 10.8 um
wide, and its M1 and M2 rails run only from 82.67 to 91.26 um, between the
macros' halos. With straps at a 5.4 um pitch, the strap at x = 82.57 um
passed 0.1 um west of the rails' end, so each rail there reached M5 through
a single via stack at x = 87.97 um, up to 5 um away on 18 nm wide rails.
Bank 0's channel was the same.

Fix
---

M5 straps every 2.7 um give each channel four straps. M6 stays at 5.4 um.

.. list-table::
   :header-rows: 1

   * - Item
     - slice_signoff_whole_1
     - slice_ir_2
     - slice_ir_3
   * - IR drop VDD (sign-off)
     - 0.587% (4.11 mV)
     - 0.25% (1.78 mV)
     - 0.25%
   * - IR drop VSS (sign-off)
     - 0.46%
     - 0.22% (1.54 mV)
     - 0.22%
   * - Setup at SS (sign-off)
     - +7.3 ps
     - -3.3 ps
     - met (36 of 36 items)
   * - Setup after the ECO (flow)
     - 
     - -6.9 ps
     - +7.0 ps
   * - Hold at FF after the ECO (flow)
     - 
     - +7.7 ps
     - +7.4 ps

The denser straps took routing tracks from the cancel paths, which start at
the squash pins with 800 ps of their 1,250 ps already spent at the top::

    fail setup/func/SS: -0.003338 ns (at least 0), squash_epoch[1] to
         u_queue_state.g_queue[16].tail[1]$_SDFFE_PP0P_/D

Repair after the tree now keeps 20 ps in hand, and the ECO 10 ps, which
brought these paths back to positive slack after routing.

Not run here: the other sign-off checks, which the next whole run covers.
