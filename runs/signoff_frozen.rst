Whole sign-off run on the frozen RTL
====================================

The first whole run had timed a layout synthesized before the last RTL
changes (the packer's input register and the reader and palette resets), so
its rtl check failed on 412 registers, and the functional scan-port delays
were written against the clock instead of the mean arrival. The
RTL was then frozen at c1d20e5, the scan-port budgets moved to ``at_mean_arrival``, the
layout rebuilt from synthesis with ``make gds THREADS=8`` (about 6 minutes), and
``signoff run signoff/voghera_enc.toml -j 4 --record --out
build/signoff/full`` ran (49 minutes).

The verdict is ``SIGNOFF FAIL``: 26 checks passed, and ir and drc failed.
rtl, sdc, slack, clocks, lvs, routing, equiv, gatesim, coverage, mutants,
bench and the throughput goal passed. Report lines::

  PASS  slack        45 of 45 items passed, 1062 s
  PASS  rtl          7 of 7 items passed, 1498 s
        note: not a full proof: 315 of 39298 compare points rest on 20000 random cycles
  PASS  sdc          25 of 25 items passed, 1782 s
  FAIL  ir           0 of 2 items passed, 1901 s
        fail drop/VDD: 2.7924 % (at most 2), 19.5 mV at u_tile_buffer_0.u_macro (27.8, 54)
        fail drop/VSS: 2.606 % (at most 2), 18.2 mV at u_tile_buffer_2.u_macro (27.8, 12.576)
  FAIL  drc          3 of 6 items passed, 2591 s
        fail rule/M6.W.2: 168 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
        fail rule/M7.W.2: 84 of 'Max. horizontal width of M7 : 640nm' ... stock blocks have none
        fail rule/V6.S.1-2-3: 945 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays,
        give add_pdn_connect a wider -cut_pitch)
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2916 s
  SIGNOFF FAIL voghera_enc (not signed off): 26 passed; failed: ir, drc

================================== ====================== ======================
Figure                             first run (old RTL)    this run
================================== ====================== ======================
setup slack, worst mode and corner +10.8 ps               +5.0 ps
hold slack, worst mode and corner  +2.6 ps                +4.4 ps
IR drop VDD / VSS                  3.59% / 3.97%          2.79% / 2.61%
DRC markers (judged rules)         1,110                  1,197
cells at synthesis                 41,842                 41,929
cell area                          8,442 um2              8,418 um2
power                              46.7 mW                46.7 mW
bench throughput                   1061.2 Mpixel/s        1061.2 Mpixel/s
================================== ====================== ======================

The IR figures of the two runs differ because the feed points changed
between them, from one row of bumps per rail to the staggered array now in
the configuration. Both failures lie in the power grid. The DRC markers are
all in the M6 to M9 via stacks, none in signal routing, and the drop peaks
at the west SRAM columns, where the stacks are the only path from M9 down.
A grid with M7 straps and cut pitches of its own is the fix under way.

Four mutants survived within the bars. One of them, the cclk reset term of
the buffer manager's header-count settle, shows that no bench run flushes
a header from the lane FIFO at a cclk reset. That case needs a directed
test. The other three (a reset synchronizer's first stage, one bit of the
tile-buffer read select, a classifier result-valid reset value) have not
been analysed yet.

The project's own checks ran on the same layout with the extracted
parasitics of this run (``make check-window check-skew SPEF_SS=...
SPEF_FF=...``) and with the flow's database for the rest (``make
checks``): all seven pass. cclk skew is 43.3 ps at SS and 29.1 ps at FF,
insertion 314.3 and 185.7 ps, lane window spread at most 3.5 ps with tclk
insertion at most 45.3 ps, SLVT 4.1%, worst decision latency 4 and 1
cycles, no unknown control output after reset, and all 8 chains flush.
