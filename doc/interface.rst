Voghera-ENC interface
=====================

This is what is seen at the ports and registers of ``voghera_enc``. The
coding rules and formats behind it are in the specification
(Voghera-ENC specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``tclk0``, ``tclk1``
     - in
     - 1
     - own
     - forwarded lane clock, 400 MHz, 45 to 55% duty
   * - ``tclk0_rst_n``, ``tclk1_rst_n``
     - in
     - 1
     - async
     - lane reset, active low, at least two tclk cycles long, also resets
       the front end's credit logic
   * - ``tile0_data``, ``tile1_data``
     - in
     - 16
     - tclkN, both edges
     - half-words, a word's low half first
   * - ``tile0_ctrl``, ``tile1_ctrl``
     - in
     - 2
     - tclkN, both edges
     - bit 0 valid half, bit 1 header half
   * - ``tile0_credit``, ``tile1_credit``
     - out
     - 1
     - async
     - one toggle for each credit
   * - ``cclk``
     - in
     - 1
     - own
     - core clock, 1.11 GHz
   * - ``cclk_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 tclk cycles long and over three
       rising hclk edges
   * - ``stream_data``
     - out
     - 64
     - cclk
     - coded tile words
   * - ``stream_sideband``
     - out
     - 8
     - cclk
     - first, last, head, tile sequence number
   * - ``stream_valid``
     - out
     - 1
     - cclk
     - a word is offered
   * - ``stream_ready``
     - in
     - 1
     - cclk
     - the network engine takes the word
   * - ``hclk``
     - in
     - 1
     - own
     - AHB clock, 400 MHz
   * - ``hclk_rst_n``
     - in
     - 1
     - async
     - HRESETn
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - shift only
     - chains 0 to 4 cclk, 5 tclk0, 6 tclk1, 7 hclk

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Timing
   * - tile data and control
     - valid from 200 ps before to 200 ps after each tclkN edge at the
       pins, at every corner
   * - ``stream_*`` outputs
     - output delay 405 ps of the cclk period
   * - ``stream_ready``
     - input delay 450 ps
   * - AHB inputs
     - input delay 1.25 ns of the hclk period
   * - AHB outputs
     - output delay 1.125 ns
   * - ``tileN_credit``
     - asynchronous, from one flop, bounded to one cclk period inside the block
   * - every input
     - driven by BUFx4_ASAP7_75t_R; every output loaded with 10 fF

Lane protocol
-------------

Words, tiles and pixel packing are given in the specification (Lane
input). The rules that a front end must keep:

* It sends a tile only while it holds a credit. It starts with no credit
  after ``tileN_rst_n`` and counts one credit for each change of
  ``tileN_credit``, sampled through two flops on tclkN from 16 tclk cycles
  after the reset is released.
* A tile is a header word and exactly 192 pixel words. Idle halves
  (``ctrl[0]`` = 0) may come anywhere.
* ``tileN_rst_n`` resets the front end's credit logic as well as the lane.

The encoder returns credits as the specification states (Credits). The
toggles are at least 8 cclk cycles apart, and the first after a lane reset
comes at least 64 cclk cycles after the release.

Stream protocol
---------------

A word moves on a rising cclk edge where ``stream_valid`` and
``stream_ready`` are both 1. ``stream_valid`` does not fall while a word
waits, and the word and sideband do not change until it is taken.
``stream_ready`` may stay low for any time; the lanes are then held by
their credits and no tile is lost. The header word and sideband are given
in the specification (Output stream).

AHB-Lite slave
--------------

A transfer starts in a cycle with ``hsel``, ``hready`` and ``htrans[1]``
set. IDLE and BUSY transfers complete with OKAY and no wait. Only word
transfers are taken: ``hsize`` other than 2 or ``haddr[1:0]`` other than 0
ends with ERROR at once, without the bridge. Every other transfer goes
through the register bridge into cclk and takes 4 to 8 hclk wait states.
An ERROR takes two cycles as AHB-Lite states (``hresp`` 1 with
``hreadyout`` 0, then ``hresp`` 1 with ``hreadyout`` 1). Wait states are
OKAY cycles with ``hreadyout`` 0, and an ERROR's two cycles follow them. A
refused table access takes as many wait states as an OKAY access.
``hrdata`` is 0 except in the cycle that completes an OKAY read.
``hreadyout`` is 1 and ``hresp`` 0 from the first rising hclk edge while
``hclk_rst_n`` is low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - 0 ENABLE: tiles may start; 1 LOSSLESS: no tile is coded as DCT
       (release 1.3)
   * - 0x004
     - STATUS
     - RO
     - 0
     - 0 BUSY: a coded tile is between its start and its decision, and
       after a raw decision until the raw read's result is in; 7:4 buffer n
       not free
   * - 0x008
     - EDGE
     - RW
     - 0x0040_0020
     - 7:0 LEVEL (channel difference above which a pair is an edge);
       24:16 COUNT (edge count at or above which a tile of more than 8
       colors is mixed)
   * - 0x010
     - FLAT_TILES
     - RO
     - 0
     - tiles started as flat
   * - 0x014
     - TEXT_TILES
     - RO
     - 0
     - tiles started as text
   * - 0x018
     - IMAGE_TILES
     - RO
     - 0
     - tiles started as image
   * - 0x01C
     - MIXED_TILES
     - RO
     - 0
     - tiles started as mixed
   * - 0x020
     - RAW_TILES
     - RO
     - 0
     - tiles whose decision was raw
   * - 0x024
     - SENT_TILES
     - RO
     - 0
     - tiles whose last word has been taken at the east port
   * - 0x028
     - DROPPED_TILES0
     - RO
     - 0
     - tiles of lane 0 dropped without being coded (release 1.1)
   * - 0x02C
     - DROPPED_TILES1
     - RO
     - 0
     - tiles of lane 1 dropped without being coded (release 1.1)
   * - 0x400 + 4 i
     - QUANT[i], i = 0 to 63
     - RW, table
     - none
     - 27:0 the table word (see the specification, Quantization)
   * - 0x800 + 8 i
     - HUFF_LO[i], i = 0 to 255
     - RW, table
     - none
     - bits 31:0 of Huffman entry i
   * - 0x804 + 8 i
     - HUFF_HI[i]
     - RW, table
     - none
     - bits 63:32 of Huffman entry i

Counters are 32 bits, wrap, and are cleared by the cclk reset only. A read
that meets an increment in the same cclk cycle returns the count before it,
and the increment is kept. Writes to read-only registers are ignored with
OKAY. Addresses not listed read 0,
ignore writes and answer OKAY whatever ``CTRL.ENABLE`` is (0x500 to 0x7FC
among them). Bits that are not listed read 0.

A write of HUFF_LO is held in a write register and does not reach the
table. A write of HUFF_HI writes the whole entry i, with the held low word
as bits 31:0. Software therefore writes the low word of an entry first.
The held word stays until the next HUFF_LO write, through a cclk reset
too. A read of either half reads the entry from the table.

Table accesses (QUANT, HUFF_LO, HUFF_HI) are taken only while
``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0, both judged in cclk in the
cycle that performs the access. Otherwise they end with ERROR and change
nothing, the low word held for HUFF_HI included. The tables have no reset
value and keep their contents through a cclk reset, so software loads both
before it sets ``CTRL.ENABLE``. Software also writes EDGE before the lanes
send, because each tile samples it at its first pixel.

Lossless mode
~~~~~~~~~~~~~

Release 1.3 adds ``CTRL.LOSSLESS`` for screens that must reach the operator
bit for bit. While it is 1, an image tile goes raw and a mixed tile goes
palette when its palette payload fits in 6144 bits and raw otherwise. Flat
and text tiles are coded as before. The class counters and the header's
class field keep the tile's class. RAW_TILES and the coding field follow
the coding that the tile takes. The bit is cleared by the cclk reset, like
``CTRL.ENABLE``, and a write of CTRL sets both.

A write takes effect in the cclk cycle after the register file takes the
access. Each image or mixed tile reads the bit once, near the end of its
coding (specification, Mode decision). Every tile that starts after the
write takes the new setting, while a tile that is already coding may take
either. To switch at a known tile, software clears ``CTRL.ENABLE``, waits
until ``STATUS.BUSY`` is 0, and then writes ENABLE and LOSSLESS in one write.

With LOSSLESS set, the bench's sustained workload ran at 1060.9 Mpixel/s,
against 1061.2 at the default setting (run record of release 1.3).

Dropped tiles
~~~~~~~~~~~~~

Release 1.1 adds DROPPED_TILES0 and DROPPED_TILES1. DROPPED_TILESn counts
the tiles of lane n that the encoder drops without coding them, so that
software can tell lost tiles from tiles never sent. Each such tile counts
once, in one of two ways.

* Lane reset. When ``tileN_rst_n`` reaches cclk, every buffer of head n that
  holds a partial tile, or a written tile not yet classified, is dropped
  and counted. Such a tile has taken its header word from the lane FIFO.
  A header word still in the lane FIFO at the reset, and every word that
  comes while ``tileN_rst_n`` is low, are lost with the lane and not
  counted.
* Held receive path. Each header word that lane n drops while the cclk
  reset holds its receive path (specification, Resets of one domain) is
  counted when the drop reaches cclk. That is on the third rising cclk
  edge after the first rising tclkN edge that follows the word's last half,
  or on the fourth. The drop is counted if that edge is not earlier than
  the edge on which the cclk domain leaves reset (section Resets). A drop
  that reaches cclk earlier is cleared with the counter. A header word
  that completes after the cclk domain has left reset, while the lane is
  still held, is therefore always counted.

Tiles that the cclk reset itself clears are not counted: tiles in
buffers, in the lane FIFO or in the tile writer when the reset is asserted,
including the headers whose credits come back in the first cycle after the
reset. The same reset clears the counters.

Up to three tiles of one lane can be counted in one cycle (two buffers at a
lane reset and one held header), and the counter adds them all. Both lanes
count independently. The counters only observe: tile, credit and stream
timing are those of release 1.0.

Resets
------

Every reset input goes through a two-flop synchronizer in each clock
domain that it resets, and may fall at any time.

.. list-table::
   :header-rows: 1

   * - Input
     - Enters reset
     - Leaves reset
   * - ``cclk_rst_n``, ``tclkN_rst_n``
     - on the second rising edge of each domain's clock after the fall,
       whose registers take their reset values on the third
     - on the second rising edge after the rise; a lane's cclk side on the
       third rising cclk edge after its tclkN side has left reset
   * - ``hclk_rst_n``
     - at the fall, and the registers take their reset values on the first
       rising hclk edge
     - on the second rising hclk edge after the rise

An input that changes within a flop's setup, hold or recovery time of an
edge can be seen one edge later. A reset must be low over at least one
rising edge of every clock that it resets. ``cclk_rst_n`` must be held for
at least 8 tclk cycles (20 ns), and over three rising hclk edges.

For a lane this sets the first half that is taken. The lane ignores every
half that comes while ``tileN_rst_n`` is low, the half on the first rising
edge of tclkN after the release and the falling-edge half after it. The
half on the second rising edge is the first that the lane takes. The front
end holds no credit then, so valid halves before that edge are outside the
protocol, but they change nothing. The rules for tiles, credits and AHB
accesses around a reset are in the table below and in the specification
(Resets of one domain).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both heads have a tile that can start in the same cycle
     - the head that did not start the previous tile goes first
   * - a flat tile behind an earlier tile of its head that waits for the
       coder
     - the flat tile waits; tiles of one head leave in arrival order
   * - two buffers of one head released in the same cycle, or a release
       during the credit spacing
     - both credits are queued and sent as toggles 8 cclk cycles apart
   * - a table access while ``CTRL.ENABLE`` is 1 or ``STATUS.BUSY`` is 1
     - ERROR, the table is unchanged and the coder's lookups are unaffected
   * - ``CTRL.ENABLE`` cleared while tiles are coded
     - no new tile starts; started tiles finish and are sent;
       ``STATUS.BUSY`` falls after the last decision
   * - an AHB access while ``cclk_rst_n`` is asserted (as seen in hclk)
     - one wait state, then ERROR, and nothing is written
   * - an AHB access whose handshake is still pending on the third rising
       hclk edge after ``cclk_rst_n`` falls
     - ERROR, also when the access completes in the cycle the reset is
       seen; the access may or may not have been performed before the
       reset, and the reset clears the registers either way
   * - an AHB access whose address phase is on the second rising hclk
       edge after ``cclk_rst_n`` rises, or later
     - performed once, normally
   * - ``hclk_rst_n`` asserted during an access
     - the access is abandoned on the AHB side; if the cclk side has taken
       its request it completes there once, without an acknowledge,
       otherwise it never happens
   * - an AHB access in the first cycle after ``hclk_rst_n`` is released
     - performed once, after any acknowledge still in flight has been seen
       low, provided the master drives IDLE while ``hclk_rst_n`` is low
   * - a header word while the receive path is held by the cclk reset
     - the tile is dropped and its credit returned once the drop is counted,
       which can be before the reset ends; DROPPED_TILESn counts it if the
       drop reaches cclk once the cclk domain has left reset
   * - ``tileN_rst_n`` while a tile is written
     - the partial tile, and a written tile not yet classified, are
       dropped and counted in DROPPED_TILESn; ready and coding tiles of
       that head are sent
   * - ``tileN_rst_n`` and ``cclk_rst_n`` both asserted
     - nothing is counted, because the counters are held cleared
   * - a read of DROPPED_TILESn in the cclk cycle of an increment
     - the count before the increment; the increment is kept
   * - two or three drops of one lane in one cclk cycle
     - each is counted
   * - an access in the first cycle after any reset ends
     - DROPPED_TILESn reads the drops counted so far; a held header's drop
       can still be on its way to cclk after the cclk reset ends
   * - ``stream_ready`` held low
     - tiles wait in staging and buffers; credits hold the lanes; no tile
       is lost
