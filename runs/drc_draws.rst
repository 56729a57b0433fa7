DRC beyond one draw
===================

The sign-off command runs the kit's deck on a draw of 47 of the die's 231 windows (a grid of
33 by 7 windows of 9.75 x 9.57 um), and ``--seed`` draws others. On the layout of the
clock-structure run (``clock_structure``, the same GDS as the release layout, checked by its
MD5 sum) the drc check ran with three further seeds, each in a run of its own::

  signoff run signoff/voghera_enc.toml -j 4 --only drc --seed 101 --out build/signoff/drc_seed_101
  signoff run signoff/voghera_enc.toml -j 4 --only drc --seed 202 --out build/signoff/drc_seed_202
  signoff run signoff/voghera_enc.toml -j 4 --only drc --seed 303 --out build/signoff/drc_seed_303

Each took 17 to 18 minutes and passed::

  PASS  drc          3 of 3 items passed, 1096 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 48522 markers lie in 15 rules that stock blocks break too, and are not judged

Each window is placed on the grid by the centre of its M1 shapes in the window's GDS that the
command leaves in its drc folder. Windows are named column.row, from the die's south-west
corner (column 0 to 32 west to east, row 0 to 6 south to north).

=========== ======= ======= =============================================================
Draw        Windows Markers Windows judged
=========== ======= ======= =============================================================
default     47      0       0.4 1.2 4.6 5.3 7.6 8.2 9.0 9.1 9.2 10.3 10.4 11.2 12.0 12.5
                            13.1 13.3 13.6 14.3 15.4 15.5 16.5 17.3 17.5 18.3 18.5 18.6
                            19.0 19.2 20.1 21.0 21.5 22.0 22.1 24.6 25.5 25.6 26.5 27.4
                            27.6 28.3 28.4 28.5 28.6 29.3 29.5 31.2 32.2
seed 101    47      0       1.2 1.4 1.5 5.3 5.4 6.3 7.1 7.4 7.5 8.3 9.1 9.2 10.2 11.0
                            11.2 12.3 13.1 13.2 13.3 14.1 14.3 14.4 15.2 15.4 15.5 16.4
                            17.3 17.5 19.4 19.6 20.1 20.2 20.4 20.5 21.1 21.6 22.1 22.2
                            22.4 25.4 25.5 28.1 29.1 29.4 29.5 29.6 31.5
seed 202    47      0       4.2 6.0 6.3 7.1 7.5 8.4 8.5 9.0 9.1 10.2 10.3 10.4 13.1 13.5
                            16.0 16.1 16.2 17.2 17.3 17.4 17.5 18.1 18.2 18.4 18.6 19.2
                            19.5 20.0 20.6 21.1 21.2 22.1 23.3 24.5 24.6 25.4 26.4 26.5
                            27.6 28.1 28.5 29.1 30.5 31.6 32.2 32.3 32.4
seed 303    47      0       0.2 0.5 2.4 3.2 4.2 4.4 5.2 6.4 7.3 8.2 8.4 8.5 10.1 10.4
                            11.2 12.3 12.5 14.3 14.5 15.1 15.5 16.1 16.2 16.3 16.4 17.0
                            17.1 17.2 17.4 17.5 18.1 18.4 19.3 21.4 21.5 22.3 24.6 25.2
                            25.6 26.0 28.3 29.3 29.4 30.4 31.4 32.4 32.6
union       124     0       124 of 231 windows (54%)
=========== ======= ======= =============================================================

"Markers" counts those in the judged rules. The stock-rule markers, which the command does
not judge, were 46,348 (default), 48,522, 47,437 and 48,778 (seed 303, in 17 rules against
15 in the others). No marker needed a fix.

Not checked: the other 107 windows. Every column of the strip has at least one judged
window, but columns 2, 3 and 23 only one each. Row 0, along the south edge with the AHB and
test pins, has 11 of its 33 windows judged, and row 6, along the north edge, 14.

Release 2.1
-----------

The draws follow the routing, so they were planned again on release 2.1's final layout (the
build of 079f189, whose DEF ``05385f35...`` and GDS ``37124423...`` the release run of 3c2516b
reproduced byte for byte). ``make drc-plan`` started the default draw and seeds 1 to 100, each
stopped once its windows were written, and chose the fewest seeds that reach every window that
any of them reaches: 22 seeds, which with the default draw reach 218 of the 231 windows. The
Makefile's ``DRC_SEEDS`` and ``DRC_UNREACHED`` hold that plan. Each seed then ran in a run of its
own, on the working build, as ``make drc-seeds`` runs them::

  signoff run signoff/voghera_enc.toml --only drc --seed SEED -j 4 --out build/signoff/drc_seed_SEED

Every run passed, in 394 to 568 s, with no marker in the judged rules; the 47,091 to 51,644
markers of each draw lie in the 16 rules that stock blocks break too. ``make drc-table`` named
the windows of each run against the plan::

  PASS drc cover: 218 of 231 windows judged by 23 runs (default, seed 18, seed 3, ...); 13 unreached windows not judged

The first draw that judged each window (``d`` is the whole run's default draw of the 1.11 GHz
level, a number a seed, ``--`` no draw), by column west to east and row south to north::

  Row      0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21  22  23  24  25  26  27  28  29  30  31  32
  6       10  19  74  22  55  74  35   d   3  49  18  18  55   d  18  90  55   3   8  74   3  90  10  55   3  39  18   d   d  55  90  23  39
  5       90  23  --  35  18  --  70  74  55   3  23  18   d  55   3   d   d   d   3   3  90   d  90   3   3  55  90  23   d   d   3  18  90
  4       35  18   8  74  18  74   3  18  18  55   d  18   3  18  18   d   3  18  55  55   3   8  18   3   d  90   d   d   d  18  89  23  55
  3       --  --  90  10  90  90  18   3   d  18   d   d  18  90   d  74   d  18   d  74  55   d   3  23  --  22  18   8   d   d  --  55   3
  2       18  74   8  45   d  45   d  18   d   d  18   d  18  18  74  22  18  22  18   d  18   8  90   3  89   8  45  53  74  38  --   d   d
  1       90  52  --  55  18  55   d  22  18   d  18   3  55   d   3  18   8   3  55   3   d  18   d   3  --  55   3  73  22  49  45  74   d
  0       55  --  --   3  39  --  89   d   3   d   d  18   d  32  74  90   8  22  18   d  18   d   d  55  38  90  18   9  55  22  --  45   3

Not checked: the 13 windows that no draw among the default and seeds 1 to 100 reaches (0.3,
1.0, 1.3, 2.0, 2.1, 2.5, 5.0, 5.5, 24.1, 24.3, 30.0, 30.2 and 30.3). Ten of them lie over
the tile buffer, Huffman table and staging SRAMs, whose area has little signal wiring, and
0.3, 1.0 and 1.3 in the west strip beside the lane pins. The command offers no way to name a
window, so they stay open.
