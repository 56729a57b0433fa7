Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second time later from the plan
and the requirements alone. Each finding below came with a failing case.
The fix is in the specification, and the last column names the test or run
that covers it. Bench runs are named by their ``+test`` plusarg, and the
figures in that column are those of the release run (run record Release
1.0).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At two samples a cycle the column pass emits two positions per
       cycle, but a quantization word held one position, so a tile needed
       384 reads and image tiles ran at 2/3 pixel a cycle.
     - high
     - A word holds the two 14-bit reciprocals of the two positions emitted
       together, 32 words per component, 192 reads a tile.
     - bench ``workload`` (throughput goal with image tiles of under 256
       symbols); image coder unit test against the arithmetic over both
       tables
   * - R2
     - Two releases in one cycle gave one toggle, and toggles on
       consecutive cclk edges made a 0.9 ns pulse that a tclk sampler
       misses. A lost credit never returns.
     - high
     - Credit queue per lane, toggles at least 8 cclk cycles apart, reset
       credits through the same queue; stated as an interface rule.
     - bench front-end model samples the toggle through two tclk flops and
       checks the count in every run; ``lane_reset``; buffer manager unit
       test
   * - R3
     - A cclk reset cleared the toggle flop and returned a credit for each
       free buffer, so the front end held up to 5 credits for 2 buffers.
     - high
     - Credit logic and toggle flop take the lane reset only; after a cclk
       reset only the credits of lost tiles come back.
     - bench ``core_reset``
   * - R4
     - A cclk reset cleared the bridge acknowledge before hclk saw it; the
       slave hung and the write ran again at the release.
     - high
     - The cclk reset is synchronized into hclk; accesses during it and a
       pending handshake end with ERROR; a new request waits for the
       acknowledge to be seen low.
     - bench ``core_reset``; AHB unit test
   * - R5
     - With the east port stalled, flat tiles were credited at their
       decision and about 21 descriptors piled up; any finite queue
       overflows.
     - high
     - A flat tile is released only once it holds a descriptor entry.
     - bench ``backpressure``
   * - R6
     - The mixed-tile release bound ignored pixels still in the read
       pipeline; four escapes could take a tile over raw after its buffer
       was credited.
     - high
     - The bound adds 29 bits for every pixel of the tile that the palette
       coder has not yet seen.
     - bench ``near_raw``; palette coder unit test of the bound
   * - R7
     - The 5-cycle bound cannot hold while the coder serves the other head.
     - high
     - The bound is the decision latency: 5 cycles after the last write,
       or 1 cycle after the previous pass's last read.
     - assertion in ``buffer_manager``, live in every bench run; the
       decision latency check on ``workload`` (worst 4 cycles from the last
       write, 1 from the previous pass's last read)
   * - R8
     - No store for 4:2:0 chroma, whose last row comes from the tile's last
       quad.
     - medium
     - A chroma store for two tiles in ``color_convert``.
     - first synthesis cell count; bench ``workload`` with back-to-back
       image tiles
   * - R9
     - A straight cclk spine takes 62 to 75 ps of the 80 ps skew budget.
     - medium
     - Balanced trunk to 8 taps at equal wire length, leaf trees from the
       taps.
     - clock skew check on the release layout with extracted parasitics:
       skew 30.7 ps at SS and 22.0 ps at FF, insertion 307.0 ps at SS
   * - R10
     - The west fifth came to about 81% utilization against 52% overall.
     - medium
     - Classifiers move east of the buffer columns, beside the buffer
       manager.
     - utilization check by region on the release layout: west fifth
       67.1% against a core of 61.3%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The front end sends tiles while the cclk reset holds the receive
       path. Nobody sees the headers, no credit returns, and the lane stops
       for good.
     - high
     - The lane counts, in tclk and on the lane reset only, the headers
       that arrive while it is held and the headers written into its FIFO.
       Each dropped header returns its credit as it is counted, and each
       header that the reset flushed from the FIFO returns its credit in
       the first cycle after the reset.
     - bench ``core_reset`` (tiles sent during the reset, and headers
       caught in the lane FIFO or the tile writer by a reset 1.0 to 7.5 ns
       after them; this case found a lost credit at 6.0 ns, now fixed)
   * - S2
     - A flat tile released at its decision takes a descriptor before an
       earlier image tile of its head that waits for the coder, so the
       old picture can overwrite the new one.
     - high
     - Tiles of one head start in arrival order; a flat tile waits behind
       an earlier tile of its head.
     - bench scoreboard (per-head order) in ``backpressure`` and
       ``workload``
   * - S3
     - The encoder's reset credits are lost when the front end leaves its
       reset later, or doubled when only the encoder's lane is reset.
     - medium
     - ``tileN_rst_n`` resets the front end's credit logic too; the front
       end samples from 16 tclk cycles after it; the encoder's first toggle
       comes at least 64 cclk cycles after the release.
     - bench ``lane_reset``
   * - S4
     - A table write after disable but while a tile is still coded replaces
       a Huffman lookup and corrupts the tile.
     - high
     - Disable stops new tiles only; STATUS.BUSY; table accesses answer
       ERROR unless disabled and idle, judged in cclk.
     - bench ``registers``
   * - S5
     - An hclk reset clears the bridge payload while cclk still samples it,
       so the wrong register is written.
     - high
     - Only the request is reset; the payload changes only while no
       request is up and the synchronized acknowledge is low.
     - bench ``bus_reset``; AHB unit test

Release 2.0 review
------------------

The release 2.0 section of the plan, a full-layer revision for power, was
reviewed once before the power work against the requirements, the plan and
the locked limits. The fixes are in the
specification (Power), and the figures in the last column are those of the
release run of release 2.0 (runs/release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Functional registers reset synchronously, so a group behind a clock
       gate driven by its load enable gets no edge in a reset and keeps its
       old value. After a cclk reset in mid-traffic the buffer manager's
       states stay coding and filling, and no buffer is freed again.
     - high
     - Each register gate's enable is the group's load enable ORed with
       every reset that the group obeys, the lanes' synchronized resets
       included. Synthesis derives the gates from the registers' next-state
       logic, so a reset that loads the group opens its gate.
     - bench ``core_reset``, ``lane_reset`` and ``bus_reset`` on the RTL and,
       in the sign-off's gate-level run, on the routed netlist with its
       gates; equivalence of the netlist with the RTL; four-state reset
       check on the netlist (``check-x``)
   * - R12
     - ``DROPPED_TILES0/1`` and the status bits are set by the hardware.
       Gated on the AHB write strobe, a lane reset in mid-tile drops a tile
       that the counter never counts.
     - medium
     - Only the configuration registers are gated on their write strobe
       (ORed with reset). Counters and status bits are gated on their own
       enable, which is their increment or set condition.
     - bench ``registers`` and ``lane_reset``; register-file unit bench
   * - R13
     - A palette coder held from the first read of the next tile loses the
       last pixels of the previous one, which are still in the read
       pipeline. A gate that follows the buffer state stops an image tile's
       chroma code, which runs into the next tile's slot.
     - high
     - A coder stage holds its inputs, or its gate stops, only while it
       holds no valid data, following the valid bit carried with the data.
       Per-tile state advances on tiles that a coder skips.
     - palette and image coder unit benches: alternating text and image
       tiles across the heads, and one image tile followed only by text
       tiles, against the model; bench ``library`` and ``random``
   * - R14
     - Tying an SRAM gate's enable to 1 clocks the macro every cycle, and
       the macro still acts only on ``ce_in``, so no port and no checker
       sees it. The same holds for a register gate whose load enable is
       kept under it.
     - low
     - None in the design: such a mutant changes no output. The mutant
       check replaces a mutant that a proof shows changes no output, and
       lists one that stays undecided as a survivor with its reason.
     - mutant check of release 2.0, its survivors listed in the run record

Release 2.1 review
------------------

The release 2.1 section of the plan, the 1.25 GHz grade of the same layout,
was reviewed before the timing work against the requirements, the plan and
the locked limits of both levels. The fixes are in the specification (Decision
bound, Output stream and Grades). The runs behind the last column are
recorded in runs/speed.rst and runs/release_2_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Outside its two 8 us measurement windows the locked bench's workload
       run scales with cclk: the AHB writes cross the bridge in fewer hclk
       cycles and the final drain is faster. The run ends near 31,550 ns at
       0.8 ns against 32,259 ns at 0.9009 ns, so a floor of 32,000 ns fails
       a correct design at 1.25 GHz.
     - high
     - The 1.25 GHz level's floor on the run's length is 31,000 ns, which
       still makes power cover the whole run.
     - power and goals checks of level ``voghera_enc_1250``, with the run's
       length recorded (``workload_ns``)
   * - R16
     - With word A on the stream port and word B in the skid, and
       ``stream_ready`` high at edges k and k+1, an enable registered before
       edge k cannot know that A moved at k, so A is sent again at k+1. One
       that assumes a move overwrites A when ready is low at k, and the only
       safe registered form halves the rate.
     - medium
     - Withdrawn from the release. ``stream_ready`` on the load of the 73
       port registers only, with the skid's writes and pointers working from
       a registered fill level, was laid out in commit de5b137, whose whole
       runs passed every check but the lane clocks, but the project's
       equivalence check of the placed netlist
       ended undecided on it (770 s, and 1,800 s with the resets named).
       Release 2.1 ships release 2.0's stream output, which closes at
       1.25 GHz with +26.8 ps on its worst path (``stream_ready`` to
       ``stream_sideband_q[7]``, whole run of level ``voghera_enc_1250``).
     - stream output unit bench (random and adversarial ready patterns
       against a reference queue), which passes on the shipped RTL, and
       bench ``backpressure`` at both grades.
   * - R17
     - The decision latency is worst 4 cycles after an idle buffer but 1
       after the coder's previous pass, which is at its bound. A stage in
       the tile reader or between the buffer manager's start and the first
       read makes the busy case 2, and the buffer manager's assertion fires
       in every bench run.
     - low
     - The tile reader and the buffer manager keep their cycle counts and
       close by logic and cell choice. Only the classifiers may take a spare
       cycle, and only where the latency check shows room.
     - decision latency check at both grades (``make checks``); the bench's
       property checkers and the buffer manager's assertions in every run at
       0.8 ns (``make properties``, sign-off bench of both levels)
