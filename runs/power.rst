Release 2.0: power
==================

Release 2.0 takes release 1.4's function, ports, pins, outline and floorplan, and cuts the
workload power from 47.7 mW to 23.0 mW. Power is the sign-off's figure: the bench's whole
workload run (32,259 ns) simulated on the routed netlist, in the functional mode at TT, with
the extracted parasitics and the specification's SRAM powers. ``checks/power_breakdown.py``
splits each run by class, unit, SRAM enable and register clock (``make power-breakdown``), and
every table below comes from it.

The base
--------

The base is release 1.4 in ordinary form: the RTL changes of releases 1.1 and 1.3 written in,
the locked bench, one flow from synthesis to GDS with the spare groups placed by the flow, the
scan chains stitched anew and the XOR2/XNOR2 arcs restored in the flow's two-corner sessions.
Its whole run (``make signoff`` at d9debdf's flow with the scan capture check of 8db7751,
``build/signoff/full``) ended in SIGNOFF FAIL on two checks: ``goals``, with the power goals
unmet (47.681 mW against 27, 13.809 mW outside the macros against 11.5), and ``record``, whose
figures were not yet recorded. The other 27 checks passed, and so did every hand-off view check,
the pins against release 1.4's and every own check with its damaged inputs.

=============================== ========= ======
Class                           mW        Share
=============================== ========= ======
SRAM clock pins                 23.887    50.1%
SRAM fixed                      9.984     20.9%
register clock pins             6.511     13.7%
registers (data)                0.686     1.4%
clock tree buffers and gates    5.043     10.6%
other logic                     1.482     3.1%
leakage                         0.088     0.2%
total                           47.681
=============================== ========= ======

Each SRAM's clock pin takes 1.345 pJ an edge in the macro view, so 2.986 mW clocked every
cycle, whatever its enable does. The enables are high in a small share of the cycles:

======================== =========== ============
SRAM                     Enable duty Clock pin mW
======================== =========== ============
tile buffers 0 to 3      0.1430 each 2.986 each
Huffman table            0.1602      2.986
quantization table       0.2592      2.986
staging 0                0.1778      2.986
staging 1                0.0385      2.986
======================== =========== ============

4,348 of the 12,186 cclk registers were clocked every cycle, and the lane and bus registers all
were: image coder 1,146, palette coder 759, ``stream_out`` 528, register file 344, bit packers
336 each, buffer manager 321, tile reader 122, tile writers 120 each, lane receivers 57 each,
classifiers 45 each. The 84 gates of the RTL held the other 7,838 at clock duties of 0.04% to
31%. By unit, the cells' largest shares were the clock tree (5.07 mW), the image coder
(2.64 mW), the palette coder (1.15 mW), ``stream_out`` (0.71 mW) and the bit packers (0.60
and 0.50 mW).

One register clocked at the cclk rate costs about 1.3 uW at its clock pin: 6.511 mW over 4,990
register-equivalents (the free cclk registers, each gated one at its clock duty, and the lane
and bus registers at 0.36 of the cclk rate). That is the figure behind each prediction below.

Fixes
-----

Each fix was judged on a routed layout with the sign-off's power run alone (``signoff run
signoff/voghera_enc.toml --only power`` with its own ``--out``), since the flow reaches a
routed layout in about four minutes. Predictions use the base's activity where the fix does
not change it, and the gated run's clock duties where it does.

=========================================== ================= ========= =============== ==========
Fix                                         Class             Predicted Measured (mW)   Runs
                                                              (mW)
=========================================== ================= ========= =============== ==========
SRAM clock gates                            SRAM clock pins   -20.28    -20.28          base,
                                                                                        power1
register gates of synthesis, 8 bits or more register clock    -3.0      -2.54 pins,     base,
                                            pins, tree                  +0.11 tree      power1
data registers load with their valid bit    register clock    -0.95     -0.95 pins,     power2,
                                            pins, tree                  -0.17 tree      packer
gates of 12 registers or fewer drive them   clock tree        -0.8      -1.00           var A,
directly                                                                                var D
image coder's registers load with their     register clock    -0.66     -0.67 pins,     var E,
valid bit                                   pins, tree                  +0.11 tree      holds
=========================================== ================= ========= =============== ==========

The SRAM gates follow ``ce_in`` exactly, so their saving is the prediction to the microwatt:
each clock pin now toggles at its enable duty. The register gates of synthesis saved less
than predicted, because the prediction counts every gated register at the cclk rate and some
were on the lane and bus clocks, and because 476 new gates and the trees below them cost
clock power of their own. The holds of the data registers gave exactly the predicted 0.95 mW
at the clock pins: 1,001 registers now take about a quarter of their former clock edges.

The clock tree took the most trials, each a whole layout with the sign-off's clock, slack,
electrical and power checks (``--only clocks,electrical,slack,power``):

========== ================================================= ========= ======== ===============
Run        Gates without a tree                              Clock     Power    Clock checks
                                                             buffers   mW
========== ================================================= ========= ======== ===============
power1     none, a tree under every gate (no holds yet)      1,483     24.890   not run
power2     12 registers or fewer, ICGx1 (no holds yet)       1,205     24.897   not run
var C      24 registers or fewer, ICGx1                      1,100     23.751   slew 212 ps at
                                                                                 TT on 1,040 pins
var A      none, a tree under every gate                     1,681     24.392   tclk0 port skew
                                                                                 133 ps (125)
var D      12 or fewer, ICGx2                                1,168     23.394   slew 81 ps at TT
                                                                                 on 8 pins
var E      12 or fewer within 20 um, ICGx2                   1,203     23.506   pass
========== ================================================= ========= ======== ===============

A tree under a gate adds a buffer that runs whenever the gate is open, so the trees under
every gate cost 1.0 mW against direct drive (A against D). Direct drive needs the gate's
registers close together: in D one ICGx2 drove registers of a tile writer spread over
68 x 25 um, and 8 of them saw an 81 ps clock edge at TT. Release 2.0 takes E, with the image
coder's holds below. Under A the
lanes' gated branches also moved tclk0's mean arrival away from the capture flops, and the
lanes' reset synchronizers then missed shift removal by up to 5.9 ps at FF; two BUFx2 on each
lane reset fix that in every variant after C.

Image coder holds. After variant E the image coder's colour conversion, transform, quantizer
and Huffman stages still held 1,000 of the 1,444 cclk registers clocked every cycle. The same
holds as in the palette coder and the packers cover 679 of their bits, on the valid bits that
travel with the data, high in 15 to 34% of the workload's cycles: about 508 registers'
worth of clock edges, 0.66 mW at 1.3 uW a register. The coder's ports were equal to the old
RTL's in every cycle of the 12 bench runs and of its unit bench, and proofs of equivalence of
the old and new stages closed for the Huffman coder, the row transform at both widths, the
column transform at width 1 and the transpose and zig-zag stores, but not for the colour
conversion, the quantizers or the whole coder. sym_bits, code and the Huffman amplitudes stay
ungated: sym_bits and sym_len follow them while sym_valid is 0, and a proof showed a held
amplitude reaching sym_bits after a reset in mid-symbol. The routed run (``holds``) gave
22.956 mW, with 765 cclk registers clocked every cycle.

Before and after
----------------

Release 1.4 is its release record (runs/release_1_4.rst); the base is the whole run above;
release 2.0 is the whole run with ``--record`` on the working build (``build/signoff/full``)
and the project's own checks of the same ``make signoff``, whose layout the release run
rebuilt byte for byte (runs/release_2_0.rst). Variant E is the layout before the image
coder's holds, from its own whole run with ``--record``.

=================================== =============== =============== =============== ===============
Figure                              Release 1.4     Base            Variant E       Release 2.0
=================================== =============== =============== =============== ===============
power on the workload, TT           47.1 mW         47.681 mW       23.506 mW       22.956 mW
outside the SRAM macros             13.3 mW         13.809 mW       9.915 mW        9.362 mW
SRAM clock pins                     23.9 mW         23.887 mW       3.606 mW        3.606 mW
SRAM fixed                          10.0 mW         9.984 mW        9.985 mW        9.988 mW
register clock pins                 6.5 mW          6.511 mW        3.008 mW        2.337 mW
registers (data)                    0.7 mW          0.686 mW        0.705 mW        0.701 mW
clock tree buffers and gates        4.5 mW          5.043 mW        4.830 mW        4.942 mW
other logic                         1.5 mW          1.482 mW        1.280 mW        1.284 mW
leakage                             0.1 mW          0.088 mW        0.092 mW        0.098 mW
image coder, palette coder          2.59, 1.14 mW   2.64, 1.15 mW   2.44, 0.44 mW   1.76, 0.44 mW
bit packers 0 and 1                 0.59, 0.50 mW   0.60, 0.50 mW   0.27, 0.14 mW   0.27, 0.15 mW
cclk registers clocked every cycle  4,348           4,348           1,444           765
setup, hold (worst mode and corner) +22.1, +9.4 ps  +30.8, +10.3 ps +33.3, +8.8 ps  +24.1, +11.7 ps
setup func SS, hold func FF         +22.1, +9.4 ps  +30.8, +10.3 ps +33.3, +13.1 ps +24.1, +13.1 ps
setup shift SS, hold shift FF       n/a             +1967, +10.3 ps +1998, +8.8 ps  +1994, +11.7 ps
cclk skew SS, FF                    30.7, 21.9 ps   38.3, 27.9 ps   32.5, 26.3 ps   29.4, 25.9 ps
cclk insertion SS, FF               307.1, 186.5 ps 322.1, 196.9 ps 318.2, 193.6 ps 318.3, 193.2 ps
lane window spread, worst           3.7 ps          3.5 ps          3.1 ps          3.1 ps
SLVT share                          5.9%            4.1%            5.1%            5.6%
IR drop VDD, VSS                    1.77%, 1.41%    1.81%, 1.48%    0.76%, 0.74%    0.70%, 0.66%
cells synthesized, placed           42,330, 51,097  42,330, 51,930  40,419, 49,468  40,535, 50,272
cell area                           8,590.1 um2     8,645.7 um2     8,424.2 um2     8,497.9 um2
clock buffers, clock gates          1,182, 84       1,240, 84       1,203, 568      1,209, 656
cclk chains 0 to 4                  2,415 to 2,484  2,429 to 2,430  2,430 to 2,431  2,430 to 2,431
lane and bus chains 5, 6, 7         327, 327, 92    327, 327, 92    327, 327, 92    327, 327, 92
coverage, lines and branches        99.85%, 99.82%  99.85%, 99.82%  99.86%, 99.83%  99.86%, 99.84%
mutants, all and control            29/30, 19/20    29/30, 19/20    29/30, 20/20    29/30, 20/20
=================================== =============== =============== =============== ===============

The base's clock tree took 5.0 mW against release 1.4's 4.5 mW: 1,240 clock buffers against
1,182. Release 2.0 has 656 clock gates: 8 at the SRAMs, 84 of the RTL and 564 of synthesis;
526 of them drive their registers directly as ICGx2, and 122 have a tree. The clock buffers
did not fall below release 1.4's 1,182: variants C and D, with fewer, broke the clock slew
limit.

Not done
--------

* The SRAM part of the saving, 20.3 mW, rests on the macros' typical-only views, which charge
  every clock edge alike. A compiled SRAM that charges an idle edge less saves less.
* The image coder's ``sym_bits``, ``code`` and Huffman amplitudes stay ungated (Fixes, above),
  and equivalence of the old and new colour conversion and quantizers was shown by simulation
  of the bench runs only.
* The predictions of the register fixes use each gate's duty in the gated run, since the
  gates' enables do not exist as nets in the base.
* The fixes were judged on routed layouts with the sign-off's power run, not with an estimate
  at placement or after the clock tree.
