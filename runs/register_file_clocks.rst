Clock insertion at the register files
=====================================

The top of busy_and_window passed its own clock check with 590.0 ps of
insertion delay, because that check read the flops' clock pins alone. The
flow's report of its ECO stage read 609.1 ps at SS at an ingress register
file's read clock, and the specification's limit of 600 ps holds at every
sink of clk_core. The slice is unchanged, and its layout rebuilt byte for
byte (final DEF sha256 1665fa5a...).

Check
-----

The flat and level timing sessions now take every clocked input of each
SRAM and register file as a sink, beside the registers (commit 47a0f56).
all_registers gives a register file's read clock only, so the write clocks
are found among the macros' clocked inputs. A clock pin of any other kind
stops the session. The flat top now counts 25,352 registers and 24 macro
clock pins (16 SRAMs, 4 register files with two clocks each).

On the routed top of commit 0d45efd and its slice, both extracted by the
sign-off command alone (``--only parasitics``), the flat session failed
(tests/cases/README.rst, Flat timing)::

    FAIL flat alnair_lsu func SS: clk_core at 25352 register and 24 macro clock pins, skew 114.7 ps (u_slice0/u_response_stage.command_b_data[70]$_DFF_P_/CLK to u_fabric_port.g_ingress[1].u_ingress.u_macro/rclk), insertion 619.8 ps, latest macro 619.8 ps (u_fabric_port.g_ingress[1].u_ingress.u_macro/rclk), limits 100 and 600 ps

The register files also broke the 100 ps skew limit there, since the
earliest sink is a slice register at 505 ps.

Cause
-----

The register files hang on the top's tree after it is built. Each is fed
through a chain of repeaters from a net one level up the tree for each
repeater, counted from the nearest register leaf, and the ECO stage adds a
tap beside the feeding buffer where the chain starts more than 20 um away.
On the layout of 0d45efd their clock pins came at 577.8 to 609.1 ps at the
ECO stage, against 587.1 ps at the latest register, and the taps of the two
late ones added 21 ps each. Their inputs had at least 143.7 ps of setup at
SS and their outputs at least 183.8 ps of hold at FF.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Register files at the ECO stage (ps)
     - Other effects at the ECO stage
     - Result
   * - ECO on the routed database: each late chain fed one level higher,
       repair and incremental route
       (``runs/register_file_clocks/eco_lift_trial.patch``, applies to
       0d45efd)
     - 585.0 to 589.6
     - 1,346 more hold buffers, 10,295 more cells, SLVT 6.2%
     - not taken
   * - The four chains' buffers swapped to SLVT on the routed database
       (timing only, in a scratch session)
     - 554.1 to 586.7
     - none, no wire changes
     - not taken
   * - Clock stage: every chain fed one level higher than its repeaters ask
       (commit 0840a0c)
     - 536.6 to 560.4
     - latest register 591.0, setup +11.7, hold +12.4
     - taken

The first attempt had to time on the global routes' estimates, because a
pin cannot join a net whose parasitics come from the extraction, and its
hold repair on those estimates added buffers all over the top. The lifted
chains also loaded the small tree buffers above them, so the two register
files that were not moved came 10 ps later. The second left the late pair
at 586 ps, and the flat session reads a register file 10.7 ps later than
the flow's report (619.8 against 609.1 ps), which leaves too little.

The third feeds every chain one level higher when the tree is built, so
that the repair, routing and ECO stages see the final tree. The taps of the
two far chains still stand.

Results
-------

``make signoff`` ran in a clean clone of commit 0840a0c with an empty build
folder, from 18:06 to 22:24 (15,500 s): about 22 minutes to both GDS files,
9 for the slice's run, 203 for the top's and 24 for the own checks. It
ended with exit 0. The final DEFs equal those of the trial build (top
7280705f..., slice 1665fa5a...). The top's synthesized netlist was proven
equal to the RTL (EQUIVALENT, 11 s).

- lsu_slice, slice_signoff_whole_10: SIGNOFF PASS on 28 checks.
- alnair_lsu, top_signoff_whole_7: SIGNOFF PASS on 29 checks.
- own_checks_5: PASS on all five checks::

    ok   flat alnair_lsu func SS: clk_core at 25352 register and 24 macro clock pins, skew 88.8 ps (u_slice0/u_response_stage.command_b_data[70]$_DFF_P_/CLK to u_top_registers.read_local[20]$_SDFFE_PP0P_/CLK), insertion 595.2 ps, latest macro 567.7 ps (u_fabric_port.g_ingress[1].u_ingress.u_macro/rclk)
    ok   slice insertion delay 219.8 ps from the clk_core pin, at u_queue_state.g_queue[2].tail[3]$_SDFFE_PP0P_/CLK, over 3542 register and 4 macro clock pins, at most 600.0 ps
    ok   flat top insertion delay 595.2 ps from the clk_core pin, at u_top_registers.read_local[20]$_SDFFE_PP0P_/CLK, over 25352 register and 24 macro clock pins, at most 600.0 ps
    own-checks: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - busy_and_window (18622ff)
     - This run (0840a0c)
   * - Latest register file, flat at SS (ps)
     - 619.8 (read with the present check on that layout)
     - 567.7
   * - Latest register, flat at SS (ps)
     - 590.0
     - 595.2, u_top_registers.read_local[20]
   * - Flat skew over every sink (ps)
     - 114.7
     - 88.8
   * - Top setup at SS, hold at FF (ps)
     - +21.6, +9.0
     - +14.4, +12.3
   * - Flat setup at SS, hold at FF func and shift (ps)
     - +43.6, +7.2, +8.7
     - +36.4, +9.7, +6.5
   * - Flat worst data transition (ps)
     - 82.6
     - 86.3
   * - Top IR drop VDD, VSS
     - 1.258%, 1.217%
     - 1.258%, 1.217%
   * - Top power (mW)
     - 178.9
     - 180.8
   * - Top cell area (um2), wire length (m)
     - 12,790, 1.296
     - 13,516, 1.298
   * - Hold buffers in the top's final netlist
     - 10,397
     - 10,304
   * - Top mutants caught
     - 29 of 30 (survivors 23, 110)
     - 29 of 30 (survivors 23, 110)

The latest sink is now a register of the top's register block, 4.8 ps
inside the limit. It came 4 ps later than on the layout of 0d45efd at the
ECO stage (591.0 against 587.1 ps), as the chains now load the tree
buffers higher up. The top's cell area rose by 726 um2 with 22 fewer
cells, and LVT fell from 9.6% to 5.3% of the top's cells at the ECO stage.

Cell area and LVT share
-----------------------

The stage databases of this run and of busy_and_window (final DEF
2fc52561...) were compared cell by cell (masters counted from each stage's
DEF, areas from the cells' LEF sizes, fill and tap cells left out). Both
are equal up to detailed placement (74,100 cells, 11,354.0 um2, 5,767 LVT
cells). They part at the clock stage: 12,425.8 against 13,167.7 um2
(+741.9), and 7,515 against 3,995 LVT cells. Routing and the ECO stage then
add nearly the same in both (+364 and +349 um2).

The clock stage's log gives the cause. Its repair_timing after the tree
ran twice in both runs, the first try being taken back (RSZ-9936). In the
second try its first step sizes every cell together, for slack and area.
On busy_and_window that step left a worst slack of 16.9 ps with 9
endpoints short of the margin that the repair keeps in hand, and was taken
back, and the whole repair was
then taken back as worse than it began (RSZ-9930), so the cells stayed as
placed. In this run the same step left 43.2 ps with no endpoint short, and stood: 16,286
cells resized, 13,579 of them up and 1,735 to another Vt, +1.4% area
(RSZ-0051). Most of the added area is in the placement's slew buffers
(load_slew*), 635.7 um2 more with 67 more cells at the final DEF: BUFx12f
and BUFx16f in RVT took the place of smaller LVT buffers. The different
clock tree set the repair on the other branch; no setting of the flow
changed.

``make handoff`` and ``make handoff-check`` ran in the same clone while the
own checks ran, and passed::

    ok   hand-off alnair_lsu func SS: setup WNS 14.9 ps on the views, 14.9 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu func FF: hold WNS 12.3 ps on the views, 12.3 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift SS: setup WNS 1076.3 ps on the views, 1076.3 ps flat, 0.0 ps apart (limit 2 ps)
    ok   hand-off alnair_lsu shift FF: hold WNS 14.9 ps on the views, 14.9 ps flat, 0.0 ps apart (limit 2 ps)

Not run, and CI
---------------

- The release bars (``--release``) at either level, so no release is made
  on this design.
- Further DRC draws of the top's new layout: only the default draw.
- The register file arrivals at the ECO stage (536.6 to 560.4 ps) were read
  from the trial build's ECO database and extraction in a scratch session,
  not from a report of the flow. The trial build's final DEF equals the
  clean clone's.
- The second attempt timed the SLVT swap only; no layout was written.
- CI (``make test``) passed on a clean clone of commit 789926c with an
  empty HOME, from 22:28 to 23:19 on an otherwise idle machine; its bench
  step took 1,847 s of that.

Integration notes
-----------------

``make signoff`` did not run ``make integration-pins`` at the time of this
run. Given this run's final DEF (``INTEGRATION_DEF`` on the command line),
the check failed on the pin tables then committed, which came from an
earlier top layout: the west edge's scan, register port, reset and clock
pins stood in another order and at other positions. The tables were
generated again from this DEF, and the check then passed. ``make signoff``
now runs it after the bump model's check. The north edge's pins and every
pin's shape were the same in both.
