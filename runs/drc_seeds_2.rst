DRC on further windows of the present top
=========================================

The top's layout of register_file_clocks (final DEF 7280705f..., built by
``make signoff`` in a clean clone of commit 0840a0c) had only the default
draw of the drc check, 280 of its 1,400 windows of 10 um, in
top_signoff_whole_7. The further draws of drc_seeds_1 were made on release
1.0's top layout. In a clone of main whose build folder holds that run's
databases, the drc check ran twice more with other draws, each with its own
folder::

    signoff run signoff/alnair_lsu.toml --only drc --seed 2 -j 4 --out build/signoff/alnair_lsu_drc_seed2
    signoff run signoff/alnair_lsu.toml --only drc --seed 3 -j 4 --out build/signoff/alnair_lsu_drc_seed3

Both passed::

    PASS  drc          3 of 3 items passed, 5131 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: the deck ran on 280 of the die's 1400 windows; --seed draws others
          note: 443413 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 5216 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: the deck ran on 280 of the die's 1400 windows; --seed draws others
          note: 443425 markers lie in 14 rules that stock blocks break too, and are not judged

They ran beside the release bars of both levels and, for the first, a CI
run, so their times are not those of an idle machine.

scripts/drc_windows.py lists the windows of each run with the deck's items
in each, and runs/drc_windows_register_file_clocks.txt holds its output for
the three runs. A window counts as already drawn when its centre lies
within 4 um of the centre of a window of an earlier run, as in drc_seeds_1
(the same count gives that record's figures again).

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not drawn before
     - Judged markers
     - Stock markers (rules)
   * - whole run (top_signoff_whole_7)
     - 280
     - 280
     - 0
     - 445,297 (14)
   * - seed 2
     - 280
     - 126
     - 0
     - 443,413 (14)
   * - seed 3
     - 280
     - 79
     - 0
     - 443,425 (14)

Over the three runs the deck saw 485 of the top's 1,400 windows on this
layout, and found no judged marker, so nothing was fixed. The other 915
windows were not checked. The slice's layout is release 1.0's, so its three
draws in drc_seeds_1 (57 of 120 windows) stand for it. The SRAMs and
register files are black boxes in every run, checked as their LEF pins only.
