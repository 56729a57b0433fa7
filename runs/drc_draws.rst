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
