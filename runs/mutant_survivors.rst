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
