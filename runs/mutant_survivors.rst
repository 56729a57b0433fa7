Surviving mutants
=================

The whole run on the layout of commit 86579f2 (``signoff_final``) left three mutants alive out
of the 50 that the mutant check drew::

  survivor 18 (all): rtl/reset_sync.sv:11: u_rst_tclk0.stage1_q is never reset
  survivor 21 (all): rtl/voghera_enc.sv:286: buffer_read_select[0] inverted
  survivor 109 (control): rtl/classifier.sv:214: bit 0 of a constant inverted in
    'class_valid_q <= 1'b0;', in the logic of u_classifier_1.class_valid_q

Each was planted by hand in a copy of the RTL and run through the top-level bench (all 12
runs), and the port traces were compared with those of the unchanged RTL. The design was not
changed for any of them.

Mutant 18: caught
-----------------

With the first stage never reset, the lane's synchronizer keeps a 1 there after its first
release, so every later lane reset ends one tclk edge early. The interface stated no exact
release, so nothing saw it. The interface now states that a domain leaves reset on the second
rising edge of its own clock, and that a lane takes no half before the second rising edge of
tclkN after its release (Voghera-ENC interface, Resets). The bench's front end puts a lone
header half on every rising edge while a lane is in reset and on the first edge after it. A
half taken early pairs with the next header, and the scoreboard loses that tile::

  head 0 tile 27 (header 000aa01b, sent 13776.299 to 14257.645 ns) lost: tile 000ba01e came out after it

The same mutant on ``u_rst_tclk1`` fails in the same way on head 1. Moved to the second rising
edge, the lone half makes the unchanged RTL fail, so the check holds the latency exactly.

Mutant 21: no port can see it
-----------------------------

The inverted select enables tile buffer 0 in every cycle that is not one of its reads, and
never in its read cycles. The SRAM model reads only when enabled and holds its output
otherwise, as the specification states, and nothing in the macro's Liberty view says
otherwise. The tile reader holds each word address for two cycles and reads in one of them
(cycle 0 and the odd cycles 3 to 63 of each block). With the mutant, buffer 0 reads the same
address one cycle early and holds the word through the real read cycle, so the capture a
cycle later sees the same word. This holds at block-boundary stalls, back-to-back passes and
raw reads too. It could only show if buffer 0 were written in the cycle before one of its
reads, and the buffer states rule that out: a buffer is written only while it fills and read
only while its tile is coded.

In the library run buffer 0's read data differed in 14,771 of 32,481 cycles, and all 8,448
words that the reader captured were equal. The port traces of the 12 runs were identical.
No read order can change this, so the mutant stays a listed survivor.

Mutant 109: no port can see it
------------------------------

``u_classifier_1`` is reset by the cclk reset or by lane 1's reset copied into cclk. With the
mutant its result-valid flag is 1 throughout that reset and for one cycle after it, with the
last tile's buffer, class and color count. Its only reader is the buffer manager, which then
records that class for buffer 2 or 3:

- In a cclk reset every buffer is freed, no tile can take a buffer in those cycles, and a free
  buffer's class is written again by the classification of the tile that next takes it.
- In a lane 1 reset the buffers that are still filling are freed, as above. A ready or coding
  buffer that the stale result names holds the very tile that the result came from, so it is
  written with the same values.

The port traces of the 12 runs were identical. A sweep of 80 resets outside the bench (60
lane 1 resets in 0.37 ns steps round the end of a tile, with ``stream_ready`` low or the
encoder disabled so that buffers stay ready, and 20 cclk resets) gave identical port traces,
and a probe saw the stale class land only on free buffers. The mutant stays a listed
survivor.

Result
------

``signoff run signoff/voghera_enc.toml -j 4 --only design,bench,coverage,mutants`` on commit
1f70c0d drew the same 50 mutants:

============================== ================== ==================
Figure                         86579f2            1f70c0d
============================== ================== ==================
mutants caught, all            28 of 30 (93.3%)   29 of 30 (96.7%)
mutants caught, control        19 of 20 (95%)     19 of 20 (95%)
survivors                      18, 21, 109        21, 109
lines and branches covered     100% / 100%        100% / 100%
bench simulation time          7.6 s              7.3 s
============================== ================== ==================

Open: the bench checks the early side of the lane release only. The half on the second edge
cannot be sent with legal stimulus, since the front end holds no credit then. The exact
release of the cclk and hclk resets, and of the cclk reset's copies in the lane clocks, is not
checked, so a mutant of those synchronizers could survive if drawn.

Release 1.4
-----------

Release 1.4 changes the bench alone. Each survivor breaks a property that the specification
now states. A buffer's SRAM is enabled only in the cycles of its own reads and writes
(Voghera-ENC specification, Tile buffers and the schedule), and a classifier reports no class
between a reset and its first tile (Voghera-ENC specification, Classification). The patch
adds ``tb/voghera_enc_checks.sv``, which binds two checkers into the design, and
``tb/run_bench.sh`` builds the bench with it:

- ``tile_buffer_check`` in ``voghera_enc`` compares the ``ce_in`` pin of each of the four
  tile buffer macros with the tile writers' and the tile reader's requests for that buffer,
  both ways, in every cclk cycle.
- ``class_reset_check`` in every ``classifier`` fails when ``class_valid`` is high after a
  reset (the cclk reset or the lane's) before a last pixel has been taken.

Both stop the run with ``$fatal``. On the unchanged sources all 12 runs pass, in Verilator
(``tb/run_bench.sh all``) and in the simulator, run with the command line of the project's
checks on the same files and plusargs.

Planted by hand
~~~~~~~~~~~~~~~

We ran ``make eco2-src`` and ``make eco3-src`` and planted each mutant in a copy of
``build/eco3/src`` under ``build/mutants_eco3/``, with the paths in its ``design.json`` made
relative to the copy so that ``tb/run_bench.sh all`` runs there. Mutant 109 lives in one
instance only, so ``u_classifier_1`` took the changed reset value through a parameter of the
copy. Every run failed in both simulators, and with the release 1.3 bench every run of both
copies passed (``m21_r13``, ``m109_r13``). The first lines from Verilator::

  m21:  %Fatal: voghera_enc_checks.sv:19: Assertion failed in voghera_enc_tb.dut.u_tile_buffer_check.g_buffer[0].enabled_only_to_access: tile buffer 0 enabled at 0.137 ns with no read or write
  m109: %Fatal: voghera_enc_checks.sv:48: Assertion failed in voghera_enc_tb.dut.u_classifier_1.u_class_reset_check.no_class_before_tile: class reported at 1.038 ns before the first tile after reset

The simulator stopped on the same assertions at 1.038 ns and exited with 1. The same
inversion on buffers 1, 2 and 3 and the reset value on ``u_classifier_0`` failed in the same
way (``m21_b1`` to ``m21_b3``, ``m109_c0``). Buffer 2's read select tied to 0 (``m_stuck``)
fired the other direction::

  %Fatal: voghera_enc_checks.sv:21: Assertion failed in voghera_enc_tb.dut.u_tile_buffer_check.g_buffer[2].enabled_to_access: tile buffer 2 not enabled for its own access at 10592.919 ns

Sign-off mutant check
~~~~~~~~~~~~~~~~~~~~~

::

  signoff run signoff/voghera_enc_eco3.toml -j 4 --only lock,design,bench,mutants --out build/signoff/eco3_mutants

The run needed no layout file. Its draw holds both mutants under their old numbers, and both
still survive (paths from the project's root)::

  survivor 21 (all): build/eco3/src/rtl/voghera_enc.sv:287: buffer_read_select[0] inverted
  survivor 109 (control): build/eco3/src/rtl/classifier.sv:214: bit 0 of a constant inverted in 'class_valid_q <= 1'b0;', in the logic of u_classifier_1.class_valid_q
  all: 29 of 30 caught (96.7%), control: 19 of 20 caught (95%)

The sign-off bench is only ``tb/voghera_enc_tb.sv``, which the patch leaves alone, and the
sign-off rules keep the checkers out of it. We tried them as a bench file in a private copy
of the configuration (``build/mutants_eco3/inside.toml``, output in
``build/mutants_eco3/signoff_inside``). The design check refuses any ``bind`` and any name
under ``dut``, and the mutant runs simulate the flattened design as Yosys writes it, in which
no internal net keeps its name and the macros stand as ``\u_tile_buffer_0.u_macro``::

  fail bench/inside: 2 places where the bench reaches inside the design: .../tb/voghera_enc_checks.sv:56 bind voghera_enc, .../tb/voghera_enc_checks.sv:66 bind classifier
  error run: the bench does not build: %Error: build/mutants_eco3/inside/tb/voghera_enc_checks.sv:62:19: Can't find definition of scope/variable: 'u_tile_buffer_3'

No bench that keeps to those rules can reach either mutant:

- Mutant 21 shows only at the macro pins. The sign-off's way to watch them is a macro model
  that reads a package of the bench. That model is ``rtl/models/fakeram7_128x64.sv``, named
  by the sign-off configuration that every release shares, so it is outside a bench-only
  patch.
- Mutant 109 reaches neither a port nor a macro pin. An assertion in the RTL would not help
  either, because the mutant runs drop assertions.

Both stay listed survivors of the sign-off count. The project's own property check runs the
checkers instead: ``make check-properties`` runs all 12 bench runs of release 1.4 in the
simulator with ``tb/voghera_enc_checks.sv`` bound in (``checks/bench_properties.sh``), and
``make check-properties-eco3-bad-inputs`` plants each mutant in a copy of release 1.4's
sources and must see a checker stop every run of both. CI runs both in ``eco3-function``,
and ``make signoff`` runs both on release 1.4. The first run of each, in 6 and 5 s::

  PASS bench properties: 12 runs with the tile buffer and classifier checkers
  PASS bench properties bad inputs: mutant_21 failed in 12 runs: tile buffer 0 enabled at 1.038 ns with no read or write
  PASS bench properties bad inputs: mutant_109 failed in 12 runs: class reported at 1.038 ns before the first tile after reset

The planted mutant 109 of that check changes the reset value in both classifiers, not in
``u_classifier_1`` alone.

=============================== ================== ==================
Figure                          release 1.3 bench  release 1.4 bench
=============================== ================== ==================
m21 and m109, 12 runs each      all pass           all fail
sign-off survivors              21, 109            21, 109
Verilator, 12 runs, CPU time    4.1 to 4.5 s       4.0 to 4.6 s
simulator, 12 runs with builds  4.1 to 5.5 s       4.0 to 4.5 s
sign-off bench simulation time  5.6 s              5.6 s
=============================== ================== ==================

The two benches ran in turn, three times in each simulator, while
the layouts were being rebuilt on the same machine, so the spread is load and the checkers
cost no time that we could measure. The sign-off bench is unchanged.

Open: ``tb/run_bench.sh`` does not run inside a patched copy as made, since the copy's
``design.json`` names its files from the project's root; the property check above runs from
the root instead. The bench's fault runs
(``tb/run_bench.sh faults``) are built without the checkers, because the wrapper in
``tb/voghera_enc_faults.sv`` has no tile buffers for the binding to reach. The class check
allows ``class_valid`` from the cycle after the last pixel, one cycle earlier than the class
can be ready.

Release 2.0
-----------

Release 2.0's whole runs with ``--record`` (``build/signoff/full``), before and after the image
coder's holds, each drew 30 mutants and 20 in control logic from the new RTL and caught 29 and
20, with no mutant replaced as equivalent:

* Survivor 21 is the same change as in every release, ``buffer_read_select[0]`` inverted at
  ``rtl/voghera_enc.sv``. The tile buffer checker of the bench catches it in all 12 runs
  (``make check-properties-bad-inputs``, run in ``make signoff`` and in CI).
* The control draw's mutant at the classifier's reset value, a survivor in releases 1.0 to
  1.4, was not drawn this time.
* Design review R14 expects a mutant that ties an SRAM gate's enable to 1, or keeps a
  register gate's load enable under it, to survive or be replaced as equivalent, since the
  macro acts on ``ce_in`` and the register on its own data. The draw reached the clock gates
  twice: mutant 8 inverted a classifier gate's test enable and mutant 24 the write enable at
  a tile buffer's macro, and the bench caught both (``bus_reset`` in the run of variant E,
  ``near_raw`` in the run with the image coder's holds, whose draw was otherwise the same). No mutant of an SRAM gate's
  enable was drawn, so R14's case stays untried by the sign-off's check. The SRAM gate's enable
  is ``ce_in`` itself, which the tile buffer checker holds to each buffer's own accesses.

Release 2.1
-----------

We ran the mutant check alone at both levels on the RTL of commit 2ef19f8, one level after the
other::

  signoff run signoff/voghera_enc_1250.toml -j 4 --only mutants --out build/signoff/mut_1250
  signoff run signoff/voghera_enc.toml -j 4 --only mutants --out build/signoff/mut_1110

The check needs no other check beside it. Both runs drew the same mutants, 30 over all modules
and 24 in control logic, of which 4 were replaced as proved equivalent. Every control mutant was
caught at both levels. The 1.25 GHz run reported::

  note: survivor 3 (all): rtl/buffer_manager.sv:592: bit 1 of '2'(lane_drop[2 * h]) + 2'(lane_drop[2 * h + 1])' stuck at 0 in '2'(lane_drop[2 * h]) + 2'(lane_drop[2 * h + 1]) + 2'(drop_pulse[h])', in the logic of u_buffer_manager.dropped_q (Yosys's $add, pin A, bit 1 of 2)
  note: survivor 18 (all): rtl/quantizer.sv:262: u_image_coder.u_quantizer.g_lane[1].low_carry[2] stuck at 1 as the condition of 'low_carry[part] ? carried : plain', in the logic of u_image_coder.u_quantizer.g_lane[1].low_carry
  note: survivor 22 (all): rtl/voghera_enc.sv:289: buffer_read_select[0] inverted

The 1.11 GHz run reported 18 and 22 in the same words, and its ``test=lane_reset`` run caught
mutant 3.

======== ========================================= ================== ==================
Mutant   Change                                    ``mut_1250``       ``mut_1110``
======== ========================================= ================== ==================
3        head 1 counts two buffer drops as none    survived           caught
18       lane 1 quantizer carry into bit 10        survived           survived
22       tile buffer 0 enabled outside its reads   survived           survived
all      caught                                    27 of 30           28 of 30
control  caught                                    20 of 20           20 of 20
run      check time                                227 s              193 s
======== ========================================= ================== ==================

Mutant 3: the locked bench misses the window at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated adder takes the sum for head 1 only (``dropped_q[1]`` in the mutated netlist). Two
drops of buffers 2 and 3 in one cycle then count as none. That happens when lane 1's reset
reaches cclk while both buffers are filling, which needs the next header to take a buffer
before the previous tile's class result, two cycles after its last pixel. Both drops must be
counted (Voghera-ENC interface, Dropped tiles).

The locked bench sweeps the lane reset over 24 points after a second header to reach that
cycle, and accepts one or two drops at each point. With a probe in a scratch copy of the buffer
manager we counted the cycles in which both buffers of a head were filling:

=========================================== ================ ================
Run of the locked bench                     cclk 0.8 ns      cclk 0.9009 ns
=========================================== ================ ================
``test=lane_reset``, head 0 / head 1         0 / 0            10 / 9
``test=workload``                           0 / 0            9 / 8
``test=library``                            0 / 0            12 / 10
``test=random +seed=1``                     0 / 0            3 / 3
pairs dropped in one cycle, ``lane_reset``  0 / 0            1 / 2
=========================================== ================ ================

A lane delivers one word each tclk period, 2.5 ns at 400 MHz, which is more than three cclk
cycles at 0.8 ns. The window does open at that period, but the locked bench's sweep does not
reach it. With both lanes at 400 MHz, a lane reset swept in small steps round the end of a tile
can drop a written but unclassified tile and the next tile, which is already filling, in one
cycle, and DROPPED_TILESn then goes up by 2 as the interface requires. We have not run such a
sweep here. At 0.9009 ns the locked bench's points reach the window at some cclk
phases. With the mutant on, the locked bench at 1.25 GHz saw lane 1 go up by 1 or 2 at all 24
points, so none of them was a paired drop. A scratch copy of the bench with five reset cycles in
place of three also passed with the mutant. At 1.11 GHz the sign-off's run of the mutant stopped
with::

  BENCH FAIL lane reset 5.45 ns after a second header at cclk phase 0.408 ns: DROPPED_TILES1 went up by 0, expected 1 to 2

The buffer manager's unit bench now checks both drop counts in every cycle against its models,
and a new section makes each head take its next header in the cycle after a tile's last write
and resets the lane two cycles after that write. We planted the mutant in a copy of the RTL
under ``/tmp`` and ran ``make unit`` with ``UNIT_ROOT`` on that copy::

  ERROR cycle 47159: head 1 counted 0 drops in one cycle, expected 2
  ERROR cycle 47261: paired drops: head 1 counted two drops in one cycle 0 times, expected once
  buffer_manager_tb: FAILED (exit 0), see /tmp/m3/unit_mutant/buffer_manager_tb.log
  unit: 9 of 10 benches passed

The earlier unit bench passed on the same copy, and the new one passes on the RTL. The sign-off
count at 1.25 GHz does not change, since the sign-off runs the locked bench only.

Mutant 18: the default table never reaches it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the mutated netlist the stuck net is the select of the part-1 carry, so ``low_carry[2]`` is
always the carried sum of bits 5 to 9, whatever bits 0 to 4 give. The report names the carry
that the select forms. The same change at the select of ``low_carry[3]`` is another mutant,
and the library run catches that one.

The scaled magnitude changes only when bits 5 to 12 of the product's carry-save sum are all
ones with no carry out of bits 0 to 4. That puts ``|F| * r`` modulo 8192 between 4064 and 4095,
a fraction just under one half, which then rounds up. The quantization table that the bench loads
is the model's own, with reciprocals 8192, 4096, 2731, 2048 and 1638 (steps 1 to 5). The powers
of two leave the low 11 bits of the product at zero, and 2731 and 1638 reach the band only for
magnitudes above 2047. We compared the quantizer with a copy holding the mutant in a scratch harness,
every 12-bit coefficient into lane 1:

========================================== =====================
Reciprocals                                Products that differ
========================================== =====================
the model's table (5 values)               0 of 20,480
the image coder unit bench's table         857 of 262,144
all 16,384, coefficients -64 to 63         7,616 of 2,097,152
========================================== =====================

No tile can reach it with the model's table, so the probe in the top-level bench saw nothing to
count. The image coder's unit bench reaches it because it loads steps of its own (reciprocals
such as 273, 455 and 1365).

A directed top-level run can reach it with another table, which software may load while the
encoder is disabled. Reciprocals 4064 to 4095 reach the band for a coefficient of 1 or -1. In a scratch copy we
set every odd-row field to 4080 and regenerated the case files with the model for that table.
The unchanged locked bench then passed on the RTL, and its library run failed on the mutant::

  BENCH FAIL head 1 tile 35 (header 8001a023) word 0: expected 00013f1a8001a023, seen 0001551a8001a023

The locked bench and its case files load the model's table only, so the mutant stays a listed
survivor of the sign-off count at both levels.

Mutant 22: the clock gate holds the word too
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is survivor 21 of the earlier releases at line 289. Since release 2.0 each SRAM wrapper
clocks its macro through a gate that ``ce_in`` enables. With the mutant, buffer 0 gets a clock
edge in every cycle but its own reads. It reads the held address a cycle early, and in the read
cycle the gate is closed, so no edge comes and the output keeps that word. The earlier analysis
still holds, and the gate only turns an ignored edge into a missing one. In the library run at
0.8 ns, buffer 0's macro clock had 8,961 edges in 59,328 cclk cycles on the RTL and 54,976 with
the mutant, and the bench passed on both.

The tile buffer checker sees the extra enables, since it compares each macro's ``ce_in`` with
the writers' and the reader's requests. ``make properties`` passed on the RTL at both grades,
and ``make check-properties-bad-inputs`` plants this very change (named ``mutant_21`` there)::

  PASS bench properties bad inputs: mutant_21 failed in 12 runs: tile buffer 0 enabled at 1.038 ns with no read or write

A copy planted under ``/tmp`` and run with the 1.25 GHz design file failed in all 12 runs with
``tile buffer 0 enabled at 0.937 ns with no read or write``.

The 1.11 GHz level
~~~~~~~~~~~~~~~~~~

The two survivors at 1.11 GHz are 18 and 22. Neither depends on the period. Mutant 18 needs a
coefficient and reciprocal pair that the model's table never forms, and mutant 22 shows only at
the macro pins, which the sign-off bench cannot watch.

Result
~~~~~~

============================================ ================== ==================
Check                                        before             after
============================================ ================== ==================
unit bench on mutant 3, planted              passes             fails
sign-off survivors at 1.25 GHz               3, 18, 22          3, 18, 22
sign-off survivors at 1.11 GHz               not recorded       18, 22
property checkers on mutant 22               fail, 12 runs      fail, 12 runs
============================================ ================== ==================

Open: mutant 3 stays a sign-off survivor at 1.25 GHz, since the locked bench's sweep does not
reach the cycle that drops both buffers of a head at 0.8 ns, and only the unit bench checks that
count. The probe of filling buffers ran in four of the twelve runs at each grade. The directed
run with another quantization table was a scratch experiment, and no table other than the
model's is run in the project's checks.

Release 2.1's final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole runs with ``--record`` of commit 079f189, after the image coder's stages were
trimmed, drew their mutants from the changed RTL::

  PASS  mutants      2 of 2 items passed, 1009 s        (voghera_enc)
        note: survivor 22 (all): rtl/voghera_enc.sv:289: buffer_read_select[0] inverted
  PASS  mutants      2 of 2 items passed, 1131 s        (voghera_enc_1250)
        note: survivor 4 (all): rtl/buffer_manager.sv:592: bit 1 of '2'(lane_drop[2 * h]) + 2'(lane_drop[2 * h + 1])' stuck at 0 [...]
        note: survivor 22 (all): rtl/voghera_enc.sv:289: buffer_read_select[0] inverted

The 1.11 GHz level caught 29 of 30 and the 1.25 GHz level 28 of 30, with 20 of 20 control
mutants at both. Survivor 4 is the same change as mutant 3 above under another number, and the
buffer manager's unit bench fails on it as above. Survivor 22 is unchanged. The quantizer's
``low_carry`` select no longer exists: its scaled stage now adds its rows with a prefix adder
(commit 7863c7f), and no quantizer mutant survived in these runs. We have not rerun the
directed table of mutant 18 on the new quantizer, so the weakness it showed, that the bench
runs only the model's quantization table, stands as an open item.
