Whole sign-off run with the credit fix
======================================

Commit 86579f2 changed the buffer manager after the RTL freeze, for a failing directed case
of the core_reset run (a header whose tile starts in the first cycle of a cclk reset lost its
credit). The layout was rebuilt from synthesis with ``make gds THREADS=8`` (about 5 minutes),
followed by ``signoff run signoff/voghera_enc.toml -j 6 --record --out build/signoff/full``
(32 minutes), with an empty pending list. The verdict is::

  SIGNOFF PASS voghera_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report lines::

  PASS  slack        45 of 45 items passed, 801 s
        setup/func/SS 0.028543 ns, u_image_coder.u_color_convert.input_pixel[2] to ...
        hold/func/SS 0.034558 ns; worst hold over modes and corners 0.004024 ns
  PASS  clocks       28 of 28 items passed, 1416 s
        port_skew/func/SS/tclk0 0.10792 ns (at most 0.125); slew/func/TT 23.566 ps (at most 60)
  PASS  drc          3 of 3 items passed, 1650 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1725 s
        drop/VDD 1.7599 % (at most 2), 12.3 mV at u_quant_table.u_macro
        drop/VSS 1.4033 % (at most 2), 9.82 mV at u_tile_buffer_2.u_macro
  PASS  rtl          7 of 7 items passed, 1345 s
        note: not a full proof: 315 of 39298 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 1922 s
        note: survivors 18 (reset_sync first stage never reset), 21 (one tile-buffer read select
        bit inverted), 109 (a classifier result-valid reset value)

The project's own checks then ran on the same layout with this run's extracted parasitics
(``make checks SPEF_SS=build/signoff/full/parasitics/SS.spef SPEF_FF=...``) and all seven
passed.

================================== ====================== ======================
Figure                             0853ecf (grid fix)     86579f2 (credit fix)
================================== ====================== ======================
verdict                            FAIL (stale pending)   PASS
setup slack, worst                 +9.7 ps                +28.5 ps
hold slack, worst                  +2.6 ps                +4.0 ps
IR drop VDD / VSS                  1.78% / 1.41%          1.76% / 1.40%
DRC markers in judged rules        0                      0
cells at synthesis                 41,929                 41,754
cell area                          8,412 um2              8,437 um2
power                              46.7 mW                46.4 mW
cclk skew / insertion, SS          n/a                    34.5 / 311.2 ps
lane window spread, worst          n/a                    3.7 ps (SS)
SLVT share                         4.1%                   5.9%
================================== ====================== ======================

The mutant that disabled the flushed-header credit no longer survives. The three survivors
above have not been analysed. The DRC deck judged 47 of the die's 231 windows, the sign-off
command's own draw; the others were not checked.
