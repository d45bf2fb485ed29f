Static IR drop of the top
=========================

Sign-off's ir check feeds each supply over its block pins on their highest
layer, unless the configuration gives feed points (power.sources). The
top's configuration gives none, so its whole sign-off runs feed VDD and VSS
over their 43 M9 supply-pin straps along their full height. The
specification models the supply as bumps on a 50 um pitch instead, each
feeding the net at the points where the M9 straps pass under its 16 um
pad. That model was run as a trial of the ir check alone on the same GDS,
with the sources lines that ``python3 scripts/bump_sources.py
build/alnair_lsu/6_final.def`` prints added to a copy of the configuration
(``signoff run COPY --only ir``). The copy is not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Feed
     - VDD
     - VSS
   * - top_signoff_whole_1 (ir item)
     - one set of M7 pairs
     - the 43 M9 pin straps
     - 2.2151%, 15.5 mV at the register file g_egress[1]
     - 1.5993%, 11.2 mV in u_slice2
   * - ir_trial
     - two sets of M7 pairs (commit 539dde4)
     - the 43 M9 pin straps
     - 1.2821%, 8.97 mV in u_slice3
     - 1.2281%, 8.6 mV in u_slice2
   * - ir_bumps
     - two sets of M7 pairs
     - bumps: VDD from (25, 25) um and VSS 25 um east of it, each net every
       50 um, 972 points
     - 2.722%, 19.1 mV at the register file g_ingress[1]
     - 4.0963%, 28.7 mV at the register file g_ingress[0]
   * - ir_bumps2
     - two sets of M7 pairs
     - bumps in columns 50 um apart from 8 um inside the east edge, VDD at
       y = 25 to 175 um and VSS 25 um above each, 882 points (the script as
       committed)
     - 2.462%, 17.2 mV in u_slice3
     - 2.9143%, 20.4 mV in u_slice3

The limit is 1.5% at the top. The first bump grid put no VSS bump within
40 um of the register files, which the specification places a bump pair
over, and the committed script anchors its columns at the east edge for
that reason. With a pair over the register files the worst points move
to the slices, whose 26.45 mW each come up through the M8 and M9 mesh
(1.6 um straps every 16.2 um) from bumps up to 35 um away. The strip's
cells see about 1% in the same trial.

So the top meets the drop limit only when it is fed over its whole M9
straps, which is the sign-off run's default, and misses it by about a
factor of two under the specification's bump model. The mesh needs wider
or denser M8 and M9 straps over the slices before the bump model can be
put into the configuration. That was not tried here, and the item stays
open (signoff/pending, top_ir_bumps).
