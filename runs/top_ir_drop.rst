Static IR drop of the top
=========================

Sign-off's ir check feeds each supply over its block pins on their highest
layer, unless the configuration gives feed points (power.sources). Until
commit ed60998 the top's configuration gave none, so its whole sign-off
runs fed VDD and VSS over their 43 M9 supply-pin straps along their full
height. The specification models the supply as bumps on a 50 um pitch
instead, each feeding the net at the points where the M9 straps pass under
its 16 um pad. That model was first run as a trial of the ir check alone
on the same GDS, with the sources lines that ``python3
scripts/bump_sources.py build/alnair_lsu/6_final.def`` printed added to a
copy of the configuration (``signoff run COPY --only ir``). Those copies
are not kept. Since commit ed60998 the lines are in the configuration.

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
       y = 25 to 175 um and VSS 25 um above each, 882 points
     - 2.462%, 17.2 mV in u_slice3
     - 2.9143%, 20.4 mV in u_slice3
   * - top_signoff_whole_3 (ir item)
     - M8 and M9 straps 2 um wide, 1 um apart (commit ed60998)
     - bumps in columns 50 um apart from 8 um inside the east edge, four
       rows of each net centred on the die, every M9 strap under a pad,
       1,152 points (VDD) and 1,188 (VSS), in the configuration
     - 1.26%, 8.79 mV in u_slice3
     - 1.21%, 8.50 mV in u_slice3

The limit is 1.5% at the top. The first bump grid put no VSS bump within
40 um of the register files, which the specification places a bump pair
over, and the script anchors its columns at the east edge for that reason.
With a pair over the register files the worst points moved to the slices,
whose 26.45 mW each came up through the M8 and M9 mesh (1.6 um straps every
16.2 um) from bumps up to 35 um away.

Fix
---

M8 and M9 carry no signals at the top, so both are now as dense as the
kit's rules allow: straps 2 um wide (the maximum width) and 1 um apart, a
VDD and VSS pair every 6 um. Each net then has a third of each layer in
place of a tenth. A 16 um pad now covers two or three straps of its net,
and the script feeds every one of them. It also centres the rows of bumps
on the die's height, so that VSS has four rows as VDD does. At 50 um the
old rows put the fourth VSS row at y = 200 um, outside the 198.7 um die.

The sources lines are in signoff/alnair_lsu.toml, so the whole run
top_signoff_whole_3 judged the bump model: 1.26% (VDD) and 1.21% (VSS),
both in slice 3, against 1.5%. ``make bump-sources`` fails where the
committed lines differ from what the script makes of the final DEF. It
was seen to fail on the DEF of the old mesh, where no strap lay under a
bump.

Not judged here: current density, which sign-off leaves to ir/NET.current.csv
and which the project does not check.
