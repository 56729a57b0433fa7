Voghera-ENC specification
=========================

Voghera-ENC is the screen-content tile encoder of a dual-head KVM extender
chip. It takes changed 16x16 tiles of 24-bit RGB from two capture lanes, one
for each display head, and codes each tile as one color, palette runs,
baseline DCT or raw, whichever is shortest for its class. The coded tiles
leave on one 64-bit stream port towards the network engine. Registers and
the two coding tables sit behind a 32-bit AHB-Lite slave.

The block is one flat ASAP7 level named ``voghera_enc``, closed at 1.11 GHz
at the SS corner (0.63 V, 100 C). It holds about 48,000 placed cells and
eight SRAM macros. The top module and the sign-off configuration carry the
same name.

The ports, the register map and the table formats are in the interface
document (Voghera-ENC interface). This document gives the function, the
arithmetic, the schedule, the units and the physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
     - Contents
   * - cclk
     - ``cclk``
     - 0.9009 ns (1.11 GHz)
     - chip PLL
     - everything not listed below
   * - tclk0, tclk1
     - ``tclk0``, ``tclk1``
     - 2.5 ns, 45 to 55% duty
     - forwarded with each lane
     - DDR capture, word assembly, FIFO write side, dropped-header and
       written-header counts
   * - hclk
     - ``hclk``
     - 2.5 ns
     - fabric
     - AHB-Lite slave and its half of the register bridge

All four clocks are asynchronous to each other. Setup uncertainty is 2% of
each period (18 ps on cclk, 50 ps on the others) and hold uncertainty is
10 ps. The paths from the falling to the rising edge of a tclk take 125 ps
more setup uncertainty, because 55% high leaves 1125 ps between them. That
uncertainty is set on the clock pins of the registers and clock gates they
end at, and those pins are given the 10 ps hold uncertainty as well, so
that every pin uncertainty in the constraints states both setup and hold.

Each domain has its own active-low reset input: ``cclk_rst_n``,
``tclk0_rst_n``, ``tclk1_rst_n`` and ``hclk_rst_n`` (the AHB HRESETn). Each
may be asserted at any time and goes through a two-stage reset
synchronizer in every domain that uses it. Functional registers take a
synchronous reset from the synchronizer, because no ASAP7 scan flop has an
asynchronous clear.

* The synchronizers of ``cclk_rst_n``, ``tclk0_rst_n`` and ``tclk1_rst_n``
  sample the assertion as they sample the release, so that every register
  of a domain sees it on the same edge. A copy falls on the second rising
  edge of its clock after the input falls, and the registers take their
  reset values on the third.
* The synchronizer of ``hclk_rst_n`` keeps an asynchronous clear, because
  an AHB master leaves its transfer as soon as HRESETn falls. The AHB slave
  and its half of the bridge are in reset from that fall and take their
  reset values on the first rising hclk edge.
* Every copy rises on the second rising edge of its clock after the input
  rises. An input that changes within a flop's setup, hold or recovery time
  of an edge is seen one edge later, and a reset must be held low over at
  least one rising edge of every clock that it resets.

The synchronizer flops stay off the scan chains. Three more synchronized
copies are used:

* each lane reset in cclk (``lane_rst`` for lanes 0 and 1),
* the cclk reset in each tclk domain (``rx_hold``), which holds the lane's
  receive path while the cclk side is in reset,
* the cclk reset in hclk, which turns every AHB access into an ERROR.

There are two modes. ``func`` runs the clocks above with ``scan_enable``
and ``test_mode`` at 0. ``shift`` is scan shift at 100 MHz: every clock port
runs at 10 ns, and ``scan_enable`` and ``test_mode`` are 1.

Lane input
----------

Each lane carries 16 data bits and 2 control bits on both edges of its
forwarded clock. The half on the rising edge comes first in time, then the
half on the falling edge. ``tileN_ctrl[0]`` marks a valid half and
``tileN_ctrl[1]`` marks a half of the header word. Invalid halves are
skipped, so a word can straddle a clock cycle.

Valid halves are paired into 32-bit words in arrival order, the first half
of each pair being bits 15 to 0. The front end sets ``ctrl[1]`` on both
halves of a header word. A valid half with ``ctrl[1]`` set restarts the
pairing only while a pixel half waits for its pair, and that pixel half is
discarded. A header word therefore always begins on its own first half. A
word is a header word when its first half had ``ctrl[1]`` set, whatever its
second half carries. With no idle halves, or an even number of them, each
word's low half comes on a rising edge.

A tile is one header word followed by 192 pixel words. The header word is
opaque to the encoder and is passed through to the output. The pixel words
hold the tile's 256 pixels in raster order, each pixel 24 bits
(R in bits 23 to 16, G in 15 to 8, B in 7 to 0). The pixel words form one
little-endian bit string, so four pixels fill three words:

.. list-table::
   :header-rows: 1

   * - Pixel of the group
     - Bits
   * - p0
     - w0[23:0]
   * - p1
     - {w1[15:0], w0[31:24]}
   * - p2
     - {w2[7:0], w1[31:16]}
   * - p3
     - w2[31:8]

A header word arriving before a tile's 192 pixel words are complete is
outside the protocol. The encoder then drops the partial tile and starts
the new one in the same buffer, but its credits are not corrected.

A lane at full rate moves one word each tclk cycle, so a tile takes 193
tclk cycles (482.5 ns, or 535.6 cclk cycles). Both lanes together deliver
2 x 256 / 482.5 ns = 1061 Mpixel/s after header words.

The lane FIFO has no full check. The credits and the tile writer's drain
rate keep it from filling, because the writer takes at least three words
in four cclk cycles and a lane brings at most one word in 2.77 cycles. An
assertion checks the fill level in simulation.

Credits
~~~~~~~

The lane may only start a tile while it holds a credit, and one tile spends
one credit. The encoder returns credits by toggling ``tileN_credit``, one
toggle for each credit.

* After its lane reset the encoder holds the toggle at 0 and returns one
  credit for each free buffer of that head. The first toggle comes no
  sooner than 64 cclk cycles (57.7 ns) after the lane reset is released
  inside the encoder.
* A buffer of the head that becomes free returns one credit.
* A tile lost to a cclk reset returns its credit. This covers tiles in a
  buffer at the reset, headers in the lane FIFO or the tile writer whose
  tile has not taken a buffer, and headers that arrive while the receive
  path is held (see the resets below).
* Toggles are at least 8 cclk cycles (7.2 ns) apart. Credits that are due
  together are queued.
* With no other toggle queued or in its spacing, a release at the last
  read of a pass toggles ``tileN_credit`` in the next cycle. The release of
  a flat tile at its start, or of a mixed tile held for its decision, goes
  through the queue and toggles the pin three cycles after the start or the
  decision.

The front end must reset its credit count and its toggle sampler from the
same ``tileN_rst_n`` and must sample the toggle from 16 tclk cycles after
that reset is released. It samples through two flops on tclk and counts
one credit for each change. Toggles that are 7.2 ns apart are seen
reliably by such a sampler. The front end starts with no credit after
reset and holds at most two.

Tile buffers and the schedule
-----------------------------

Each head has two tile buffers, one 128x64 SRAM each. A buffer word holds
two horizontally adjacent pixels of one row: bits 23 to 0 the pixel of
even x, bits 47 to 24 the pixel of odd x, and bits 63 to 48 zero. Word
address = 8 y + x / 2.

A buffer moves through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - no tile
   * - filling
     - the tile writer of its head is writing a tile
   * - ready
     - the tile and its class are complete and wait to start
   * - coding
     - the tile reader is reading it, or it waits for its mixed-tile decision
   * - raw read
     - it is read again for raw output

Buffers 0 and 1 belong to head 0, buffers 2 and 3 to head 1. The tile
writer takes the head's free buffer at a header word. When both are free it
takes the lower one.

A buffer's SRAM is enabled only in the cycles of its own reads and writes,
and its enable is low in every other cycle, idle cycles included. An enable
outside these cycles only reads a word that nothing takes, which costs
power without showing at the ports.

Starting a tile
~~~~~~~~~~~~~~~

A tile starts when it takes its place in the output order. Tiles of one
head start in their arrival order, flat tiles included, so a flat tile
waits behind an earlier tile of its head. When both heads have a tile that
can start in the same cycle, the head that did not start the previous tile
goes first, and head 0 goes first when no tile has started since the cclk
reset. A tile can start only while the encoder is enabled (``CTRL.ENABLE``).

* A flat tile can start when ``stream_out`` has a free descriptor entry. It
  needs no coder. Its buffer is released when it starts.
* Any other tile can start when the coder can take it: the tile reader is
  idle or in the last read of its current pass, no raw read is waiting, a
  staging half is free, and a descriptor entry is free.

Release rules
~~~~~~~~~~~~~

* A flat tile is released when it starts.
* A text or image tile is released in the cycle after the last read of
  its pass. An image tile's raw copy goes into staging SRAM 0 during that
  pass.
* A mixed tile is released after its last read when its palette code so
  far, plus the longest code that its open run can still take, plus 29 bits
  for each pixel still in the read pipeline, cannot exceed 6144 bits. The
  bound is sampled in the cycle of the last read, when the palette coder
  has seen pixels 0 to 247, so 8 pixels are counted at 29 bits. The
  longest code of an open run is its index field, its escape color if it
  has one, and 17 bits of run length. The code so far includes the 192-bit
  palette. Otherwise the buffer stays in coding until the decision. If the
  decision is raw, the buffer is read again (raw read) into the tile's own
  half of staging SRAM 0 and released after that pass, otherwise it is
  released at the decision. A mixed tile whose palette code passes raw is
  held this way even when its DCT code is short, so photographs with
  overlaid text can slow a lane while the image coder finishes.

Decision bound
~~~~~~~~~~~~~~

The coder's first read of a tile comes no later than 5 cclk cycles after
the buffer write of its last pixel, or 1 cycle after the coder's last read
of the previous pass when that pass is still running at the last write.
This is the reading of the requirement's 5-cycle decision that the lane
budget below needs. The bound holds while the tile is the oldest of its
head, the encoder is enabled, a descriptor entry is free and, unless the
tile is flat, a staging half is free. Cycles in which another tile or a raw
read takes the start are exempt. An assertion in ``buffer_manager`` checks
both cases in every simulation run. The tile must start within 4 cycles of
its last write, or in the last read cycle of the running pass, and its
first read follows one cycle later.

The second case is at its bound, so the tile reader and the buffer manager
keep their cycle counts at both grades (design review R17); only the
classifiers could take a spare cycle, and in release 2.1 they do not.

Throughput budget
~~~~~~~~~~~~~~~~~

From a tile's last pixel at the pins, the lane needs that buffer's credit
back within one tile period (535.6 cclk cycles), while it sends the next
tile into the other buffer.

.. list-table::
   :header-rows: 1

   * - Step
     - cclk cycles
   * - the other head's read pass, when both heads finish together
     - 256
   * - this tile's read pass
     - 256
   * - input latency, capture to buffer write (FIFO and unpacking)
     - 8
   * - decision
     - 5
   * - release
     - 1
   * - credit toggle through the front end's synchronizer
     - 8
   * - total
     - 534

The input latency runs from the capture of the last half to the cycle of
the last buffer write and takes 7 to 8 cycles, depending on the phase of
tclk against cclk. The total is 1.6 cycles under the tile period, so both
lanes keep full rate even when both heads finish together, and two more
cycles in this chain would stall a lane. The goal is at least 1055
Mpixel/s on both lanes together against the 1061 that they deliver.

At ``TRANSFORM_WIDTH`` = 1, or for an image tile of more than 256 Huffman
symbols, the image path takes more than 256 cycles a tile, and image
content sustains 2/3 pixel a cycle. The tile reader then waits at block
boundaries and the credits hold the lanes. The reader is held only while
both luma halves of the color converter are busy. The zig-zag store holds
two blocks, though, so a tile of close to 256 symbols that has them bunched
in a few blocks, or a tile right after one of more than 256 symbols, can
hold the reader as well.

Classification
--------------

The classifier of each head sees the tile's pixels in raster order as they
are written. It keeps:

* the first eight distinct colors in raster order (the palette, index 0 to
  7 in order of first appearance),
* whether a ninth distinct color appeared,
* the edge count, the number of neighbour pairs whose largest channel
  difference ``max(|dR|, |dG|, |dB|)`` is above ``EDGE.LEVEL``, over all left
  pairs (x >= 1) and upper pairs (y >= 1). At most 480 pairs exist.

At the last pixel the class is:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
     - Coding
   * - flat
     - one color
     - the color in the header word, no payload
   * - text
     - 2 to 8 colors
     - palette
   * - image
     - more than 8 colors and edge count below ``EDGE.COUNT``
     - DCT, or raw when longer than raw
   * - mixed
     - more than 8 colors and edge count at or above ``EDGE.COUNT``
     - palette with escapes or DCT, whichever is shorter, or raw when both
       are longer than raw

``EDGE.LEVEL`` and ``EDGE.COUNT`` are sampled at the tile's first pixel
and hold for that tile. The palette of each buffer is kept until the
buffer is released, and its entries above the tile's color count keep older
values that are never used. The class is ready two cycles after the tile's
last pixel, and the tile writer marks the tile written in the cycle of that
pixel.

A classifier reports no class between a reset and its first tile. Its
class valid stays low while the cclk reset or its own lane's reset is
asserted, and until the class of the first tile after the reset is ready.

Scan order
----------

The tile reader reads a tile once, one pixel a cycle, in this order: the
four 8x8 blocks in raster order (top left, top right, bottom left, bottom
right), inside each block its sixteen 2x2 quads in raster order, and inside
each quad the pixels top left, top right, bottom left, bottom right. For
scan index s (0 to 255), with b = s / 64, q = (s / 4) mod 16, p = s mod 4:

* x = 8 (b mod 2) + 2 (q mod 4) + (p mod 2)
* y = 8 (b / 2) + 2 (q / 4) + (p / 2)

Palette runs, the raw payload and the image coder's input all follow the
scan order.

A pass reads each block's words in cycles 0, 3, 5 and so on to 63 of the
block, so a pass takes exactly 256 cycles. A start in cycle t gives the
first read in cycle t + 1 and pixel 0 at the coders in cycle t + 5. For a
tile that goes to the image coder, ``image_ready`` is sampled in the cycle
before each block's first read.

Palette coding
--------------

A palette payload is the palette followed by runs.

* Palette: n colors of 24 bits each, index 0 first. For a text tile n is
  its color count (2 to 8); for a mixed tile n is 8. The header word
  carries n.
* Runs: a run is a maximal sequence of pixels in scan order with the same
  24-bit color. Each run is coded as its index field, then for an escape
  its 24-bit color, then the Exp-Golomb code of order 0 of its length minus
  one.
* Index field: w bits, w = 1 for n = 2, 2 for n = 3 or 4, 3 for n = 5 to 8
  on text tiles. Mixed tiles use w = 4, where values 0 to 7 are palette
  indices and 8 is the escape. Values 9 to 15 are never sent.
* Exp-Golomb order 0 of value v: as many zeros as the bit length of v + 1
  minus one, then v + 1 in binary. Lengths 1 to 256 take 1 to 17 bits.

Every field is sent most significant bit first. A text tile takes at most
8 x 24 + 256 x (3 + 1) = 1,216 bits, so it never needs raw. The longest code
of a single escape pixel is 4 + 24 + 1 = 29 bits.

The palette coder sends two colors in each 48-bit code, lower index first,
and an odd count ends with a 24-bit code. A tile of 256 runs makes 260
codes in 256 cycles, so back-to-back passes would grow any queue. Two
queued codes of one tile therefore leave as one when they fit in 48 bits,
and the queue of six entries has an overflow assertion. Once a tile's code
passes 6144 bits, the codes after the one that crossed are sent with
length 0.

Image coding
------------

The image coder follows the baseline sequential DCT coder of "The JPEG
Still Picture Compression Standard" (Wallace): sections 4.1 (FDCT), 4.2
(quantization), 4.3 (DC coding and zig-zag sequence), 6.2 (coding order
and interleaving) and 7.1 to 7.2 (intermediate entropy coding
representation and variable-length entropy coding). The arithmetic below is
this design's own and is exact, so the model and the RTL agree bit for
bit.

Color conversion and 4:2:0
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each pixel, with >> an arithmetic shift and clamp to 0 to 255::

    Y  = clamp((  77 R + 150 G +  29 B + 128) >> 8)
    Cb = clamp(((-43 R -  85 G + 128 B + 128) >> 8) + 128)
    Cr = clamp(((128 R - 107 G -  21 B + 128) >> 8) + 128)

Each 2x2 quad gives one Cb and one Cr sample, (c0 + c1 + c2 + c3 + 2) >> 2
over the clamped values of its four pixels. Samples enter the transform
level-shifted, as value minus 128 (signed, -128 to 127).

A tile gives six 8x8 blocks, coded in this order: Y0 (top left), Y1 (top
right), Y2 (bottom left), Y3 (bottom right), Cb, Cr. Chroma sample (cx, cy)
comes from the quad at tile position (2 cx, 2 cy).

Forward DCT
~~~~~~~~~~~

The transform is separable, a row pass and then a column pass, with the
coefficient table C[k][n] = round(4096 x c(k)/2 x cos((2n+1) k pi / 16)),
c(0) = 1/sqrt(2), c(k) = 1 otherwise, rounded half away from zero:

.. list-table::
   :header-rows: 1

   * - k
     - C[k][0..7]
   * - 0
     - 1448 1448 1448 1448 1448 1448 1448 1448
   * - 1
     - 2009 1703 1138 400 -400 -1138 -1703 -2009
   * - 2
     - 1892 784 -784 -1892 -1892 -784 784 1892
   * - 3
     - 1703 -400 -2009 -1138 1138 2009 400 -1703
   * - 4
     - 1448 -1448 -1448 1448 1448 -1448 -1448 1448
   * - 5
     - 1138 -2009 400 1703 -1703 -400 2009 -1138
   * - 6
     - 784 -1892 1892 -784 -784 1892 -1892 784
   * - 7
     - 400 -1138 1703 -2009 2009 -1703 1138 -400

For block sample s[y][x]::

    R[y][k] = (sum over x of C[k][x] s[y][x] + 512) >> 10        row pass
    F[v][u] = (sum over y of C[v][y] R[y][u] + 8192) >> 14       column pass

R has two fraction bits and fits 12 signed bits. F is the coefficient at
the scale of the JPEG definition, F[0][0] being eight times the block mean.
Against the real-valued DCT the error is measured by the model over the
test cases and reported in its output. At ``TRANSFORM_WIDTH`` = 2 each
pass makes two outputs a cycle, 32 cycles a block and 192 a tile. The
column pass emits column u = 0 to 7 in turn, and in each column the pairs
(v = 2p, v = 2p + 1) for p = 0 to 3. Emission index e = 4 u + p. At
``TRANSFORM_WIDTH`` = 1 the column pass emits v = 0 to 7 of each column,
one a cycle, in 64 cycles a block.

Quantization
~~~~~~~~~~~~

The quantization table holds reciprocals, two 14-bit fields a word. Word e
(luma) or 32 + e (chroma) holds in bits 13 to 0 the reciprocal for
(v = 2p, u) and in bits 27 to 14 the one for (v = 2p + 1, u), so each
emission cycle reads one word and a tile needs 192 reads. At
``TRANSFORM_WIDTH`` = 1 the word is read for every coefficient and the
field of v's parity is used, 384 reads a tile. With reciprocal r::

    q = sign(F) x min(1023, (|F| x r + 4096) >> 13)

Software writes r = round(8192 / Q) for a step Q of 1 to 255. A zero
reciprocal codes every coefficient at that position as 0.

Zig-zag, DC prediction and Huffman coding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 quantized coefficients of a block are coded in the zig-zag order of
the JPEG paper (section 4.3). The DC coefficient is coded as the
difference from the previous block's DC of the same component, with Y0 to
Y3 sharing one predictor. All three predictors start at 0 for each tile,
so each tile decodes alone, and the DC difference of Y0, Cb and Cr is the
coefficient itself.

Each coefficient value v is sent as a size and amplitude bits as in the
JPEG paper (section 7.1): size is the bit length of ``|v|`` (0 for v = 0), and
the amplitude bits are the low size bits of v for v > 0, or of v - 1 for
v < 0.

* DC: the code of symbol DC size, then the amplitude bits of the
  difference. Sizes run from 0 to 11.
* AC: for each nonzero coefficient in zig-zag positions 1 to 63, with run
  r of zeros before it: while r > 15, send ZRL (symbol 0xF0) and take 16
  from r; then send symbol 16 r + size and the amplitude bits. If the last
  nonzero coefficient is before position 63 (or there is none), send EOB
  (symbol 0x00).

Codes come from the Huffman table, one 64-bit entry per symbol. AC symbol
RS is at address RS. DC size s is at address 16 (s + 1), an entry that no
AC symbol uses. An entry holds the luma code in bits 15 to 0 with its
length (0 to 16) in bits 20 to 16, and the chroma code in bits 47 to 32
with its length in bits 52 to 48. The code is the low ``length`` bits of
its field, sent most significant bit first, and the bits above it are
ignored. A length of 0 sends nothing. Lengths of 17 to 31 are outside the
format, and the coder then sends the 16-bit code after length minus 16
zeros. Blocks Y0 to Y3 use the luma codes and Cb and Cr the chroma codes.

A symbol is any DC, AC, ZRL or EOB code with its amplitude bits, at most
27 bits with codes of up to 16 bits. The Huffman coder emits one symbol a
cycle and skips zero runs by a search over the block's nonzero flags, so a
block takes one cycle for each symbol.

Raw coding
----------

A raw payload is the tile's 256 pixels in scan order, 24 bits each (R
first), 6144 bits in 96 words.

Mode decision
-------------

Let P be the palette payload's length in bits and I the image payload's.

.. list-table::
   :header-rows: 1

   * - Class
     - Output
   * - flat
     - one color
   * - text
     - palette
   * - image
     - DCT if I <= 6144, else raw
   * - mixed
     - palette if P <= 6144 and P <= I; DCT if I <= 6144 and I < P; raw
       if both exceed 6144

A coder stops writing a result once it passes 6144 bits, so a result takes
at most 97 words of staging.

``CTRL.LOSSLESS`` keeps every tile lossless. While it is 1, packer 1 reports every
result as over raw (6145 bits), whatever its length, and its staging writes
do not change. The decision above then never takes DCT. An image tile goes
raw from the copy that its pass put into staging SRAM 0. A mixed tile goes
palette when P <= 6144 (P <= 6145 always holds against the reported I) and
raw otherwise, through the usual raw read. Flat and text tiles do not
change.

A tile reads LOSSLESS in exactly one cclk cycle, the one in which packer 1
holds the tile's last code in its second register stage. That is the
second cycle after the Huffman coder presents the last code, and three
cycles before packer 1 reports the result. Tiles read it in start order,
and a CTRL write takes effect from the cycle after its access.

Bit packing and staging
-----------------------

Each bit packer appends codes of 0 to 48 bits, one a cycle, most
significant bit first, into 64-bit words whose first bit is bit 63. At the
end of a tile the last word is padded with zeros. The packer registers
each code on arrival and reports its result 5 cycles after the tile's last
code, one cycle after its last staging write. Words above index 96 are
never written, and a result past raw reports 6145 bits. Packer 0 serves the
palette coder and the raw copy and writes staging SRAM 0; packer 1 serves
the Huffman coder and writes staging SRAM 1.

Each staging SRAM has two halves of 128 words. A coded tile takes the same
half in both SRAMs from its start until ``stream_out``'s last read of it
is granted. Writes take the port first, and a read of ``stream_out`` waits
for a cycle with no write.

Output stream
-------------

A tile leaves the east port as its header word followed by its payload
words, ceil(bits / 64) of them. A one-color tile, and a coded tile of 0
bits, is a single word with both the first and the last sideband bit set. Words move on each cclk edge
where ``stream_valid`` and ``stream_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Bits of the header word
     - Content
   * - 31:0
     - the lane's header word
   * - 33:32
     - coding: 0 one color, 1 palette, 2 DCT, 3 raw
   * - 35:34
     - class: 0 flat, 1 text, 2 image, 3 mixed
   * - 36
     - head
   * - 39:37
     - palette size n minus 1 for palette coding (7 for a mixed tile),
       else 0
   * - 63:40
     - one color: the color. Otherwise bits 52 to 40 hold the payload
       length in bits and bits 63 to 53 are 0.

.. list-table::
   :header-rows: 1

   * - Sideband bit
     - Content
   * - 0
     - first word of a tile (the header word)
   * - 1
     - last word of a tile
   * - 2
     - head
   * - 7:3
     - tile sequence number modulo 32, counting tiles in start order from 0
       after the cclk reset

Tiles leave in the order in which they started. Within one head that is
the arrival order. Across heads it follows the start rule above.

At 1.25 GHz the planned structure keeps ``stream_ready`` on the load of the
73 port registers alone, with a three-entry skid behind them that works
from a registered fill level (design review R16). It is not in the RTL
yet: the port registers load with ``stream_ready`` as in release 2.0.

Resets of one domain
--------------------

``tclkN_rst_n`` alone
  Takes effect on the third rising tclkN edge and the third rising cclk
  edge after the fall. Resets that lane's capture, word assembly, FIFO write side,
  dropped-header and written-header counts, and through ``lane_rst`` the
  FIFO read side, the tile writer, the classifier and the credit logic. A
  tile being written, or written but not yet classified, is dropped and its
  buffer freed. The FIFO write side then discards words up to the next
  header word. Ready and coding tiles of that head are coded and sent as
  usual. The credit toggle restarts from 0 and returns one credit for each
  free buffer of the head, the first no sooner than 64 cclk cycles after
  the release, then one for each later release. The reset must be held for
  at least two tclk cycles. The cclk side leaves reset only after the tclkN
  side has taken it: on the third rising cclk edge after the tclkN side
  leaves reset, which is the second rising tclkN edge after the rise. The
  FIFO read side, the tile writer and the credit logic therefore never run
  on words or counts from before the reset.

``cclk_rst_n`` alone
  Takes effect on the third rising edge after the fall in cclk, in each
  tclk and in hclk. Resets the buffer manager, the coders, staging, the stream port, the
  register file, and the FIFO read sides, tile writers and classifiers. It
  also holds both lanes' receive paths through ``rx_hold``: a held lane
  writes no word into its FIFO, and after the hold it takes words again
  from the next header word on. A header whose word completes during the
  hold is counted as dropped. A header word whose last half comes on the
  rising tclkN edge that ends the hold, or later, is taken. The credit
  logic and the toggle flops are not reset, and each lost tile returns its
  credit through the queue: a tile in
  a buffer in the first cycle of the reset, a dropped header as it is
  counted, and a header written into the FIFO whose tile had not taken a
  buffer before the reset (a tile start in the reset's first cycle takes
  none) in the first cycle after the reset. The toggles of the first two kinds can come while the reset is
  still asserted. The tables keep their contents. ``stream_valid`` is 0
  throughout. The reset must be held for at least 8 tclk cycles and over
  three rising hclk edges.

  While the cclk reset is asserted (as seen in hclk), the AHB slave
  answers every access with ERROR, and an access whose handshake is pending
  ends with ERROR and drops its request. The request is dropped on the third
  rising hclk edge after the fall, which the shortest reset covers, so the
  cclk domain leaves reset with no request up. A new request is raised only
  after the acknowledge has been seen low, so the release of the reset
  cannot repeat an access.

``hclk_rst_n`` alone
  Takes effect at the fall, and the registers take their reset values on
  the first rising hclk edge. Resets the AHB slave and the request flop of
  its half of the bridge. The
  address, write data and write flag of the bridge are not reset and change
  only while no request is up and the synchronized acknowledge is low. An
  access whose request the cclk side has already taken completes there,
  without an acknowledge. A new request waits until the acknowledge of any
  access in flight has been seen low, so the reset can neither start a
  spurious access nor corrupt one that the cclk side is taking.

  A request dropped by the reset stays low for at least two hclk periods,
  which must be longer than the register file's access of three cclk
  cycles. The scheme therefore needs cclk above 1.5 times the hclk
  frequency (2.8 times at the nominal clocks).

  A transfer in the first hclk cycle after ``hclk_rst_n`` is released,
  while the reset synchronizer still holds the slave, is taken and
  performed. This relies on the AHB rule that the master drives IDLE while
  HRESETn is low.

Units
-----

Data flows west to east along the strip. ``TRANSFORM_WIDTH`` (1 or 2
samples a cycle) sets the transform width.

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``lane_rx`` x2
     - tclkN, cclk
     - DDR capture flops at the pins, word assembly, 8-deep asynchronous
       FIFO with Gray pointers, receive hold, dropped-header and
       written-header counts
   * - ``tile_writer`` x2
     - cclk
     - header capture, unpacking into pixels, pairing into buffer words,
       write addressing, pixels to the classifier
   * - ``classifier`` x2
     - cclk
     - palette of up to 8 colors, edge count with a 16-pixel line store,
       class at the last pixel, one result bank for each buffer of its head
   * - ``buffer_manager``
     - cclk
     - buffer states, start order and head alternation, release rules,
       mixed-tile decision, credit logic, decision-bound assertion
   * - ``tile_reader``
     - cclk
     - read passes in scan order at one pixel a cycle, tile buffer read
       port, register stage on the read data
   * - ``palette_coder``
     - cclk
     - palette symbols, runs with escapes and Exp-Golomb lengths, raw copy
       symbols
   * - ``color_convert``
     - cclk
     - RGB to YCbCr, Y blocks in a ping-pong store, 4:2:0 averaging into a
       chroma store for two tiles
   * - ``dct_row``, ``dct_column``
     - cclk
     - the two passes at ``TRANSFORM_WIDTH`` outputs a cycle
   * - ``transpose_buffer``, ``zigzag_buffer``
     - cclk
     - ping-pong 8x8 stores between the passes and before the Huffman coder
   * - ``quantizer``
     - cclk
     - reciprocal multiply and rounding, table reads
   * - ``huffman_coder``
     - cclk
     - DC prediction, run/size symbols with zero skipping, table lookup
   * - ``bit_packer`` x2
     - cclk
     - codes into 64-bit words, bit count, stop past raw
   * - ``staging`` x2
     - cclk
     - port sharing on each staging SRAM
   * - ``stream_out``
     - cclk
     - descriptor queue, header word, payload reads, east port register
       with a two-entry skid register
   * - ``ahb_slave``, ``reg_bridge``, ``reg_file``
     - hclk, cclk
     - AHB-Lite protocol, four-phase request/acknowledge into cclk,
       registers, counters, table access

Shared wrappers: ``sync_2ff``, ``reset_sync``, ``clock_gate`` (ICG cell
with test enable) and one wrapper for each SRAM type (``sram_128x64``,
``sram_64x28``, ``sram_256x64``). The behavioural models of the three
macros and of the clock gate cell are the project's own (rtl/models/), used in
simulation only.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
   * - tile buffers 0 to 3
     - fakeram7_128x64
     - 16.72 x 21.60
   * - quantization table
     - fakeram7_64x28
     - 14.63 x 6.00
   * - Huffman table
     - fakeram_256x64
     - 16.72 x 42.00
   * - staging 0 and 1
     - fakeram_256x64
     - 16.72 x 42.00

The SRAMs have one port and a read latency of one cycle (data after the
clock edge that takes the address, 218 ps at the typical corner). The
output holds while the macro is not enabled. Their Liberty view is typical
only, so timing through them is an estimate and is derated by 10% at
sign-off. The model of a read in the cycle of a write returns the old
word.

Hold repair aims at 15 ps of hold slack everywhere, for the change from
placement estimates to extracted wires, and at 15 ps more at the SRAM
inputs. The SRAM views give one flat hold time of 50 ps for every slew, at
the typical corner only, and the derate acts on delays, not on that check,
so the requirement at FF is an estimate. 15 ps is 30% of the stated hold
time, two or three of the delay cells that hold repair puts at an SRAM
input, which the five buffer widths kept free at each pin edge can hold. The
flow applies it as extra hold uncertainty on the SRAM clock pins while hold
repair runs, and removes it after. For that time each of those pins is
also given, as its setup uncertainty, the one of its worst setup path, so
that this pin uncertainty too states both sides.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - lane FIFO, tclkN to cclk
     - Gray pointers through ``sync_2ff``, words qualified by the
       synchronized pointer
   * - dropped-header and written-header counts, tclkN to cclk
     - two-bit Gray counts through ``sync_2ff``
   * - credit, cclk to the front end
     - toggle flop to the pin, bounded by set_max_delay
   * - register access, hclk to cclk and back
     - request and acknowledge levels (four phase) through ``sync_2ff``,
       payload held stable while the request is up
   * - resets
     - ``reset_sync`` in each domain, and the copies listed above

Every crossing path is bounded by set_max_delay of at most 0.9 ns with its
hold check cut.

Grades
------

Release 2.1 is one layout with two grades. Level ``voghera_enc`` runs cclk
at 1.11 GHz (0.9009 ns, 18 ps of setup uncertainty) and level
``voghera_enc_1250`` at 1.25 GHz (0.8 ns, 16 ps), both with 10 ps of hold
uncertainty; at each, crossings and asynchronous ports are bounded by one
cclk period. Function, ports, pin order, outline, macros, tclk0, tclk1,
hclk, the scan shift mode and every port budget in picoseconds are the same
at both. The functional constraints take the grade from ``CCLK_GRADE``
(1110 by default, or 1250), and the layout is built at 1.25 GHz.

At 1.25 GHz an image tile of over 256 Huffman symbols is coded at 2/3
pixel a cycle, 833 Mpixel/s against 740 at 1.11 GHz; the lanes still cap
both heads at 1.07 Gpixel/s. The image coder's latency is no part of the
decision, so its products take more stages than at 1.11 GHz: colour
conversion +1 cycle, the row pass +1 and the column pass +2. A stage is
cut only where the placed timing at 1.25 GHz needs it, after a
carry-propagate add where one fits, and a partial bit that is zero for
every input gets no register. Each new stage register loads only with its
data's valid bit, so synthesis gives it a clock gate.

The locked bench's workload run is shorter at 1.25 GHz outside its two
measurement windows (bus handshakes and the final drain), so that level's
floor on the run's length is 31,000 ns (design review R15).

Floorplan
---------

The block is a 5:1 strip between the DRAM controller to the north and the
fabric switch to the south, at 52% starting utilization. Signals route on
M1 to M7, and M8 and M9 carry power only.

The outline is fixed since RTL freeze, so the block's edges and pins stay
where the chip floorplan has them. It was derived from the synthesized
netlist of commit 86579f2:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at synthesis
     - 6,651.8 um2
   * - eight SRAM macros
     - 3,639.1 um2
   * - core area at 52%
     - 19,790 um2
   * - core height at aspect 5, in steps of 2.16 um (8 rows)
     - 29 steps, 62.64 um
   * - core width, rounded up to whole steps
     - 147 steps, 317.52 um
   * - core
     - 317.52 x 62.64 um, 19,889 um2 (51.7%)
   * - die, with 2.16 um round the core for the pins
     - 321.84 x 66.96 um, 21,550 um2

The floorplan stage prints the starting utilization that the netlist gives
in this outline and stops when it is above the placed ceiling of 65%.

* West fifth: both lanes' capture flops in a column within a few microns of
  their pins, lane 0 on the north half of the west edge and lane 1 on the
  south half. Behind them the tile writers and the four tile buffers in two
  columns of two (head 0 north, head 1 south), mirrored so that their pin
  edges face one channel.
* Just east of the buffers: the classifiers and the buffer manager.
* Middle: the tile reader, the palette coder in the north band and the
  image coder in the south band, the quantization table beside the
  quantizer and the Huffman table beside the Huffman coder. The AHB slave
  and register file sit on the south edge near the tables.
* East: both bit packers, the two staging SRAMs facing each other across
  ``stream_out``, and the east pins.

All SRAMs stay in R0 or MY, since their pins are on one vertical edge on
M4, and keep five buffer widths free at that edge for hold repair. The grid
has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that carry
power only. Each SRAM's M4 supply pins are crossed by M5 straps.

Spare cells
~~~~~~~~~~~

The block carries groups of spare cells, so that a change after the chip's
base masks are made can be wired in metal alone. Spare cells and their tie
cells are the one kind of cell in the block that serves no function: their
inputs are held at constants and their outputs drive nothing, and they
stand in the rows only to be rewired later. All are named ``spare_gNN_*``
after their group. The flow adds them to the routed database before fill,
in a stage of its own with every other cell locked, and none is in a scan
chain.

The set of one group follows the changes that this block has needed. The
credit fix after RTL freeze took one two-input AND per head, two in all.
The ECO of release 1.1 added 639 cells, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share
   * - AND-OR and OR-AND gates (AO, OA, AOI, OAI)
     - 267
     - 41.8%
   * - inverters
     - 146
     - 22.8%
   * - AND2 to AND5
     - 69
     - 10.8%
   * - scan flops
     - 68
     - 10.6%
   * - NAND2
     - 27
     - 4.2%
   * - OR2 to OR4
     - 23
     - 3.6%
   * - buffers
     - 21
     - 3.3%
   * - NOR2
     - 11
     - 1.7%
   * - XOR, XNOR and full adders
     - 7
     - 1.1%

That ECO was far beyond what spares can take, but its mix is that of the
block's control and register logic. A group holds 18 cells that serve a
change, at x1 or x2 drive and the regular threshold:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - Reason
   * - INVx1
     - 3
     - low
     - the most common kind, and the select of a mux
   * - NAND2x1, NOR2x1
     - 2 each
     - high, low
     - universal gates, for logic that the set lacks
   * - AND2x2
     - 2
     - high
     - the credit fix took one for each head
   * - OR2x2, BUFx2
     - 1 each
     - low
     -
   * - XOR2x2, XNOR2x2
     - 1 each
     - low
     - compares, parity and counter bits
   * - AO21x1, OA21x2
     - 1 each
     - low
     - the AND-OR logic that is 42% of the ECO above
   * - AO22x1
     - 1
     - low
     - a 2:1 mux with one inverter, since the kit's 7.5-track library has
       no mux cell
   * - SDFHx1
     - 2
     - low, clock pin too
     - the rising-edge scan flop of the flow

Against a first set of two NAND2, NOR2 and INV and one each of the others,
the derivation adds an inverter (the most common kind, and the mux's
select) and an AND2 (one for each head, as the credit fix needed), and
takes an AO22x1 for the mux. Three tie cells complete a group, one TIEHIx1
and two TIELOx1, with at most 16 inputs on one: 21 cells and 8.59 um of row
(2.32 um2) a group.

Ties. Every input of a spare gate is held by a tie cell of its own group,
NAND2 and AND2 inputs high and all others low, and outputs are left open.
Each group thus has both constants near it, and a change can free an input
and tie it either way in metal alone. The spare flops' D, SI and SE are tied
low.

Spare flop clocks. Each spare flop's clock pin is tied low with its other
inputs, so the spare flops are no sinks of the cclk tree, and the tree
keeps its cells, places and sinks when the groups are added. Joining each
spare flop to its nearest cclk leaf buffer, the other choice, was built
first in release 1.2: it rerouted 36 leaf nets, since a net that gains a pin
is routed again whole, moved the stream outputs' slack at block level by up
to 7 ps, and left the timing model's hold arcs on eight stream outputs 5.1
to 6.5 ps more optimistic than the block, over the hand-off check's 5 ps.
A later change
that uses a spare flop joins its clock pin to a nearby cclk leaf in metal,
which adds one sink to that leaf, and its own sign-off judges the leaf's
skew and slew. The timer lists the tied clock pins as unclocked register
pins; the flow's final stage allows these, and only these.

Spread. Every placed standard cell lies within 30 um
(Manhattan, centre to centre) of every cell of at least one group. The
groups stand on a grid: two rows at a quarter of the core height (15.66 um)
from the core's north and south edges, and 16 columns at a pitch of
19.85 um. The plan keeps 2 um below the bound for the legalizer, and a
group spans about 2 um about its centre, so half the pitch may be at most
28 - 15.66 - 2 = 10.3 um: 16 columns. A grid point in a keep-out moves to
the nearest place 3 um clear of it, and is dropped where it lands within
half a pitch of a group already placed. A group is then added at each
cell that is still out of reach. Keep-outs are the macros' halos
(whose rows are cut) and their pin channels, the lane capture column (so
the capture flops' window paths stay as they are) and a 2.16 um strip
along the core's edges, for the pins' buffers. The scan columns are the
bands by which the chains are ordered; they cover the whole core and keep
no sites, and since spares join no chain the chains are unchanged. Each
cell of a group takes, widest first, the free run of sites nearest the
group's centre.

Test. The spare flops are in no scan chain, and no spare cell can be
observed, so their faults are untestable in the chip's test. A change that
uses a spare flop leaves it out of the chains unless the change also joins
it, which metal alone can do, since its SI and SE are on tie nets.

Clock structure
---------------

* cclk enters at the middle of the south edge and drives a balanced trunk
  along the strip's mid height, split at x = 150 um, then 75 and 225 um,
  into 8 taps at equal wire length. Leaf trees grow from the taps. Targets:
  skew within 80 ps, insertion at most 350 ps.
* Each SRAM is clocked through a clock gate of its own (Power). The gates'
  clock pins are kept off the tree builder, which would give them a tree of
  their own clocked well before the registers. Each gate is sized to
  ICGx4 and placed beside its SRAM's clock pin, so the pin's 25 fF and its
  wire load no register leaf (on a leaf they had slowed the clock edge at
  the typical corner past the 60 ps limit). The gate is fed from the tree
  net, at the level of one of the six nearest register leaves or one above
  it, whose arrival plus the gate's own stage comes nearest the mean
  arrival of the SRAM's data partners (the registers that launch into its
  inputs and those that capture its read data) at SS.
* A register clock gate with 12 registers or fewer, which together with
  the gate span at most 20 um (half perimeter), drives them directly as an
  ICGx2, because a tree below it adds a buffer that runs whenever the gate
  is open. Every other gate gets a tree of its own, built ahead of the
  taps' and the lanes' trees so that each of those reaches the gate early
  by the insertion behind it. Registers spread wider need the tree's buffer: at
  up to 24 registers on an ICGx1 the clock slew reached 212 ps at TT
  against 60 ps.
* In shift every port is timed from the mean clock arrival, and a reset
  reaches its own domain's synchronizer ahead of the clock. Removal at the
  synchronizers' clears failed there by up to 45 ps at SS, and the first
  stages' D pins of the sampled synchronizers have the same hold check.
  Four BUFx2 on ``cclk_rst_n``, three on ``hclk_rst_n`` and three on each
  lane reset ahead of their synchronizers add the delay. The functional bound of one cclk period on the reset
  inputs has room for it.
* Each tclk drives a small balanced tree from its pin with the capture
  flops on the shortest branch. Targets: insertion to the capture flops at
  most 120 ps, and the spread of pin-to-flop data delay minus clock
  insertion within 60 ps at SS and FF.
* Every other register and clock gate of a lane clock is placed in the
  west 38 um of its lane's half, behind the capture column, so the tree
  behind the lane's gates is short and the same for both lanes. The clock
  stage stops when a lane's registers see their clock over more than
  100 ps at SS, which keeps 25 ps under the 125 ps port skew limit.
* hclk drives a small tree near the south pins.

The SRAM clock gates' places and the reset delays are set in the clock-tree
stage, ahead of timing repair and routing.

Power
-----

Power is judged on the bench's whole workload run (32.26 us), in the
functional mode at TT, on the routed netlist with its extracted
parasitics. The SRAMs count with the specification's powers (1.0 mW for
each 128x64 macro, 1.5 mW for each 256x64 macro and 0.4 mW for the
quantization table, 8.9 mW in all) and with what their typical-only views
charge, 1.345 pJ for each edge at the clock pin. The goals are at most
27 mW in all and 11.5 mW outside the macros.

The SRAM clock pins dominate. Clocked every cycle, each takes
2 x 1.345 pJ x 1.11 GHz = 2.99 mW, 23.9 mW for eight, though each macro is
enabled in a small share of the cycles on the workload:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enable duty
     - Clock pin, gated
   * - tile buffers 0 to 3
     - 14.3% each
     - 0.43 mW each
   * - Huffman table
     - 16.0%
     - 0.48 mW
   * - quantization table
     - 25.9%
     - 0.77 mW
   * - staging 0, staging 1
     - 17.8%, 3.9%
     - 0.53, 0.12 mW

Each SRAM wrapper therefore clocks its macro through a clock gate enabled
by the macro's ``ce_in``, the OR of its two ports' enables, so the clock
pins take 3.6 mW. ``ce_in`` is unchanged, so the macro acts as before, and
the gate's enable is a cclk path that ends at the gate's latch, with a
cycle less the gate's setup. ``test_mode`` holds the gate open in test.
With the rest of their views and the stated powers (10.0 mW) the macros
take 13.6 mW, which leaves 13.4 mW under the total goal and 11.5 mW for the
cells by the second goal.

Before gating, the cells took 13.8 mW: 6.5 mW in register clock pins,
0.7 mW in register data, 5.0 mW in the clock tree, 1.5 mW in other logic
and 0.1 mW in leakage. 4,348 of the 12,186 cclk registers were clocked
every cycle, and each costs about 1.3 uW of clock pin power at the workload
(6.5 mW over 4,990 registers clocked at the cclk rate, counting each
gated register by its clock duty and the lane and bus registers at their
clock ratio). The register clocks are cut in two ways:

* Synthesis gates the clock of every group of at least eight registers
  that share a load enable. The enable is the condition under which the
  group takes a new value, so it includes every synchronous reset that the
  group obeys, the lanes' synchronized resets among them (design review
  R11). In the register file this gates each configuration register on its
  write strobe and each counter on its own increment (R12).
* Data registers that were written every cycle load only with the valid
  bit that travels with their data: the palette coder's pixel, palette and
  symbol registers, the bit packers' symbol, code, accumulator and staging
  registers, the tile reader's pixel, and the image coder's colour
  conversion, transform, quantizer and symbol registers. A stage never holds on the class
  of the tile being read or on a buffer's state, because a tile's last
  pixels are still in the read pipeline after its last read and an image
  tile's chroma is coded in the next tile's slot (R13).

Taking 3,600 of the 4,348 registers off the every-cycle clock, at clock
duties of a few percent to a half, saves about 4 mW of register clock
power, and the clock tree's buffers below the gates stop with them. The
gates themselves take about 0.2 mW, and a tree below a small gate would
cost more than it saves (Clock structure). The cells then come to about
9.5 mW and the total to about 23 mW, within both goals with about 2 mW
to spare. The SRAM part of the saving rests on the macros' typical-only
view, which charges every clock edge alike, so it is an estimate: a
compiled SRAM that charges an idle edge less would save less.

Test
----

Scan chains are stitched by location after a first global placement, one
clock domain a chain: chains 0 to 4 cclk, 5 tclk0, 6 tclk1 and 7 hclk.
Falling-edge capture flops come first in the tclk chains, and no chain
ends on a synchronizer's first stage. Reset synchronizer flops are left
off. ASAP7's scan flop has only an inverted output, so the chains invert.
Register clock gates are ICG cells whose test enable is ``scan_enable``, so
every register is clocked in shift. The SRAM clock gates' test enable is
``test_mode``, which holds the SRAMs clocked in every test cycle.

Chain lengths, against release 1.4's:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 2.0
     - Release 1.4
   * - 0 to 3
     - cclk
     - 2,430
     - 2,415 (chains 0, 1), 2,416 (2), 2,484 (3)
   * - 4
     - cclk
     - 2,431
     - 2,416
   * - 5, 6
     - tclk0, tclk1
     - 327
     - 327
   * - 7
     - hclk
     - 92
     - 92

The cclk chains differ by one flop at most. The LOSSLESS register is an
ordinary register of the register file and lies in chain 3 by its place,
and no spare flop is in a chain.

A capture that follows no reset sees every flop outside the chains as
unknown: the synchronizer and reset synchronizer flops, which are plain
flops, and every SRAM output. The scan capture check lists each flop that
captures an unknown value in such a run, with its source, for a capture of
every clock at once and of each clock alone.
