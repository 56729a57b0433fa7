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
