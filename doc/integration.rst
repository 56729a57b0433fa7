Voghera-ENC integration notes
=============================

Voghera-ENC is delivered as one flat hard block, ``voghera_enc``, on
ASAP7. It is a 5:1 strip of 321.84 x 66.96 um (core 317.52 x 62.64 um)
that sits between the DRAM controller to the north and the fabric switch to
the south. The two lanes enter on the west edge, the coded stream leaves on
the east edge, and the core clock and reset, the test pins and the AHB pins
are on the south edge. Signals route on M1 to M7 and the block's power grid
takes M8 and M9, so the chip cannot route signals across the block.

The block is not signed off yet. The figures below come from the run
records and the constraints, and a figure that has not been measured is
marked so. The port budgets, the lane and stream protocols and
the registers are in the interface document (Voghera-ENC interface).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff`` (``make handoff``)
   * - GDS
     - ``voghera_enc.gds``, the final layout with the kit's cell layouts
       merged in
   * - LEF abstract
     - ``voghera_enc.lef``, 321.84 x 66.96 um
   * - Liberty timing model
     - ``voghera_enc_SS.lib``, ``_TT.lib`` and ``_FF.lib``
   * - Netlist
     - ``voghera_enc.v``, scan flops and chains included
   * - SPEF
     - ``voghera_enc_SS.spef``, ``_TT.spef`` and ``_FF.spef``
   * - SDC
     - ``voghera_enc_func.sdc`` and ``voghera_enc_shift.sdc``
   * - Pin order
     - ``voghera_enc_pins.txt``, one line a pin with its edge and position
       from the die's south-west corner
   * - Per-lane skew script
     - ``lane_window.tcl`` with ``open_timing.tcl``

Each Liberty model is written in a session of its own with only its corner
loaded, because with several corners loaded every model gets the slow
corner's clock-to-output delays. The models come from a copy of the
functional constraints without the driving cell, whose delay would
otherwise enter every arc. The target checks that the LEF's pins equal the
DEF's ports and that each model lists every port.

The views have these limits, which the chip flow must allow for:

* The model writer leaves out exceptions written with ``-to`` or
  ``-through``. The models therefore time ``tile0_credit`` and
  ``tile1_credit`` as ordinary cclk outputs, which is tighter than their
  0.9 ns bound, and time ``scan_out`` in the functional mode.
* The models are functional mode only (``scan_enable`` and ``test_mode``
  at 0) and carry the block's 5% derates (10% on the SRAMs), so the chip
  should not derate the block again. This was not checked arc by arc.
* The kit has one set of extraction rules, so the three SPEF files carry
  the same parasitics. Only the Liberty models change with the corner.
* The SRAM macros have no layout in the kit, so the GDS holds them as
  empty cells of their names. The chip's GDS merge must supply them.
* The LEF abstract blocks every layer over the whole block, M8 and M9
  included, so nothing routes over it.

Both SDC files source the sign-off helper that places the port budgets at
the mean arrival of the clock at the block's registers (``at_mean_arrival``).
Before the clock tree this is ``-clock`` alone, and after it a reference pin
is added at every corner. A chip flow that reads these files without the
helper must define it or replace its calls.

Pins
----

The pins are in five groups. Each group is centred on a point of its edge,
given as a fraction of the core height from the core's south side (west and
east edges) or of the core width from its west side (south edge). Its pins
follow one another 0.48 um apart (10 tracks) in the order below, snapped to
the M4 or M5 tracks.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, centre
     - Layer
     - Order
   * - lane 0
     - west, 0.75
     - M4
     - north to south: ``tile0_credit``, ``tclk0_rst_n``,
       ``tile0_ctrl[1]``, ``tile0_ctrl[0]``, ``tile0_data[15]`` to
       ``tile0_data[8]``, ``tclk0``, ``tile0_data[7]`` to ``tile0_data[0]``
   * - lane 1
     - west, 0.25
     - M4
     - north to south: ``tile1_data[0]`` to ``tile1_data[7]``, ``tclk1``,
       ``tile1_data[8]`` to ``tile1_data[15]``, ``tile1_ctrl[0]``,
       ``tile1_ctrl[1]``, ``tclk1_rst_n``, ``tile1_credit``
   * - stream
     - east, 0.50
     - M4
     - north to south: ``stream_ready``, ``stream_valid``,
       ``stream_sideband[0]`` to ``[7]``, ``stream_data[0]`` to ``[63]``
   * - test and core clock
     - south, 0.50
     - M5
     - west to east: ``scan_in[0]`` to ``[7]``, ``scan_enable``,
       ``cclk_rst_n``, ``cclk``, ``test_mode``, ``scan_out[0]`` to ``[7]``
   * - AHB
     - south, 0.62
     - M5
     - west to east: ``hclk``, ``hclk_rst_n``, ``hsel``, ``haddr[0]`` to
       ``[11]``, ``htrans[0]``, ``htrans[1]``, ``hwrite``, ``hsize[0]`` to
       ``[2]``, ``hready``, ``hwdata[0]`` to ``[31]``, ``hreadyout``,
       ``hresp``, ``hrdata[0]`` to ``[31]``

The two lane groups mirror each other about the middle of the west edge,
with each forwarded clock in the middle of its 16 data bits. ``cclk`` is the
middle pin of the test group, at the middle of the south edge, where the
block's clock trunk starts.

The port budgets assume that every input is driven by a BUFx4_ASAP7_75t_R
and every output sees 10 fF. The data pins are buffered at the pin (215
port buffers at placement). Every stream, AHB and credit output comes
from a flop through its port buffer, and ``stream_ready`` feeds only the
load enables of the east port's output and skid registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Block targets
   * - ``cclk``
     - 1.11 GHz (0.9009 ns)
     - chip PLL
     - insertion at most 350 ps, skew within 80 ps
   * - ``tclk0``, ``tclk1``
     - 400 MHz, 45 to 55% duty
     - forwarded with each lane
     - insertion to the capture flops at most 120 ps
   * - ``hclk``
     - 400 MHz
     - fabric
     - small tree near the south pins

The four clocks are asynchronous to each other, and every crossing between
them is inside the block. The stream and AHB budgets count from the mean
arrival of ``cclk`` or ``hclk`` at the block's registers. The chip's clock
at those pins must therefore lead the clock of the network engine and of
the fabric by the block's insertion delay, which the Liberty model will
carry. No insertion or skew figure of the built tree is recorded yet.

Tile port window
----------------

Each lane's data and control bits are valid from 200 ps before to 200 ps
after each edge of ``tclkN`` at the block's pins, at every corner. The
functional SDC writes this against the opposite edge at the clock pin, as
input delays of 1050 ps late and 200 ps early on both edges. Inside the
block the capture flops sit in a column at the west edge on the shortest
branch of their lane's tree, and two targets hold for each lane at SS and
at FF:

* insertion of ``tclkN`` to the lane's 36 capture flops at most 120 ps,
* spread over those flops of the pin-to-flop data delay minus the clock
  insertion within 60 ps, judged on the late side (setup) and the early
  side (hold) each.

The window is the block's requirement at its own pins, so the chip routes
each ``tclkN`` with its 18 data and control bits as one matched group from
the front end to the west edge.

``checks/lane_window.tcl`` measures both targets. It follows every timing
path from a lane's ports, requires each port to reach exactly one capture
flop on each edge of its own lane clock, prints a PASS or FAIL line for
each lane and target, and exits with 1 on a failure or when its input
cannot be read. It is set up through the environment:

.. list-table::
   :header-rows: 1

   * - Variable
     - Content
   * - ``DESIGN``
     - the layout to time, the flow's database or a DEF
   * - ``LEF_FILES``
     - technology LEF first, then the cells' and macros' LEFs
   * - ``LIB_FILES``
     - the Liberty files of one corner
   * - ``CORNER``
     - the corner's name in the verdict line (SS or FF)
   * - ``SDC_FILE``
     - constraints that create the lane clocks
   * - ``SPEF_FILE``
     - parasitics of that corner, the placement estimate when empty
   * - ``LANE_PORTS``
     - port patterns of lane %d, by default ``tile%d_data* tile%d_ctrl*``
   * - ``LANE_CLOCK``
     - clock of lane %d, by default ``tclk%d``
   * - ``THREADS``
     - thread count, 4 by default

On the block, ``make check-window SPEF_SS=... SPEF_FF=...`` runs it at SS
and at FF, each in a session of its own, on the latest layout stage with
the functional constraints. The chip team can run it the same way with the
block extracted in its chip context.

On the chip, the script runs once per corner on the chip's own layout,
constraints and extraction, with ``LANE_PORTS`` and ``LANE_CLOCK`` naming
the chip's lane pins and clocks. The block's cells must be in that layout
(a flat netlist), since the script ends each path at a capture flop, and
the one SPEF must cover both the chip's nets and the block's. Measured from
the chip's pins, the insertion includes the chip's clock route, so its
120 ps limit no longer applies. The spread then covers the whole path from
the chip's pins, and the chip judges it against its own window budget, of
which the block takes 60 ps.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Shortest assertion
     - Synchronized also in
   * - ``cclk_rst_n``
     - cclk
     - 8 tclk cycles (20 ns)
     - tclk0 and tclk1 (receive hold), hclk (AHB ERROR)
   * - ``tclk0_rst_n``, ``tclk1_rst_n``
     - tclkN
     - 2 tclk cycles (5 ns)
     - cclk (FIFO read side, tile writer, classifier, credit logic)
   * - ``hclk_rst_n``
     - hclk
     - not specified
     - none

Each reset is asserted asynchronously and released through a two-stage
synchronizer in every domain that uses it, so each domain's clock must run
for the release to take effect. Assertion is asynchronous, so the chip must
deliver each reset free of glitches. Inside the block the path from each
reset pin to its synchronizers is bounded to 0.9 ns.

The block handles a reset of any one domain alone, and the four may be
released in any order. At power-up we suggest this order, which drops no
tile:

#. Assert all four resets with the clocks running.
#. Release ``cclk_rst_n`` and ``hclk_rst_n``.
#. Software reads a register until it answers OKAY instead of ERROR, which
   shows that the core reset has been seen released in hclk. It then loads
   the quantization and Huffman tables, writes EDGE and sets
   ``CTRL.ENABLE``.
#. Release ``tclk0_rst_n`` and ``tclk1_rst_n`` together with the front
   end's credit logic.

In other orders, tiles that a lane sends while the core reset holds its
receive path are dropped and their credits returned, and tiles that arrive
while the encoder is disabled wait in their buffers.

The front end keeps these credit rules:

* It resets its credit count and its toggle sampler from the same
  ``tileN_rst_n`` as the lane.
* It samples ``tileN_credit`` through two flops on ``tclkN`` from 16 tclk
  cycles after that reset is released, and counts one credit for each
  change.
* It starts with no credit, holds at most two, and sends a tile only while
  it holds one.

The encoder's toggles are at least 8 cclk cycles (7.2 ns) apart, and the
first after a lane reset comes at least 64 cclk cycles after the release
inside the encoder, so a two-flop sampler on ``tclkN`` sees each one. The
toggle is a level, and the chip may route ``tileN_credit`` with any delay as
long as it adds only buffers.

AHB clock ratio
---------------

The register bridge assumes that ``cclk`` runs at more than 1.5 times the
``hclk`` frequency. A request that an ``hclk`` reset drops stays low for at
least two hclk periods, and that must outlast the register file's access
of three cclk cycles. At the nominal clocks the ratio is 2.8. Any chip mode
that slows ``cclk`` while ``hclk_rst_n`` can be asserted must keep it.

The slave takes a transfer in the first hclk cycle after ``hclk_rst_n`` is
released, while its reset synchronizer still holds it. This relies on the
AHB rule that the master drives IDLE while HRESETn is low. An access takes
5 to 8 hclk wait states at the nominal clocks, and one wait state then
ERROR while the core reset is seen.

Power and IR drop
-----------------

The chip feeds the block from its bump array through the block's M9
straps. The sign-off run models that feed with one bump for each rail every
43.2 um along the strip, each a 16 um pad centred on one strap of its net
and feeding it at three points 6 um apart. Coordinates are from the die's
lower left corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump x (um)
     - Feed points y (um)
   * - VDD
     - 39.96 to 299.16, every 43.2
     - 11.82, 17.82, 23.82 (a quarter of the core height up)
   * - VSS
     - 29.16 to 288.36, every 43.2
     - 43.14, 49.14, 55.14 (three quarters up)

The requirement shares the IR-drop limit between the levels of a
hierarchy, because their drops add. For this block the limit is 2% of the
supply on each rail (14 mV at the typical 0.7 V), and it applies to this
level alone, from the feed points above to the cells at the block's
workload power. The chip must budget its own drop, from the package
through the bumps to the block's M9 straps, on top of the block's share.
If the chip's bumps over the block differ from the points above, the
block's drop must be run again with the chip's feed points, which are the
power sources of the sign-off configuration.

The static drop has not been run yet, so the block's share is a limit and
not a measured figure. The SRAM power that the run will use is our own
assumption: 1.0 mW for each 128x64 macro, 1.5 mW for each 256x64 macro and
0.4 mW for the quantization table.

Scan
----

The block has eight scan chains, one clock domain each, stitched by
location after the first global placement and running west to east through
the strip in columns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops at the recorded placement
   * - 0 to 4
     - cclk
     - 2,401 or 2,402 each
   * - 5
     - tclk0
     - 327, the 18 falling-edge capture flops first
   * - 6
     - tclk1
     - 327, the 18 falling-edge capture flops first
   * - 7
     - hclk
     - 92

The lengths of the delivered netlist are in its chain record, one row a
flop in order from ``scan_in`` to ``scan_out`` (chain, clock, edge and
instance).

* ASAP7's scan flop has only an inverted output, so every stage of a chain
  inverts. A bit that passes an odd number of flops leaves the chain
  inverted, and the patterns must follow the chain record.
* The falling-edge flops lead chains 5 and 6, so each shift moves every bit
  exactly one stage.
* The 36 synchronizer flops and the 18 reset-synchronizer flops are plain
  flops and stay off the chains.
* ``scan_enable`` enters through its own port buffer and reaches every scan
  flop and every clock gate's test enable through a buffer tree. Case
  analysis holds it in both modes, so its transitions are timed in neither,
  and the test program must let it settle before the next clock pulse.
* ``test_mode`` is read by no logic. It is 0 in the functional mode and 1
  in shift, for the constraints.
* In shift every clock port runs at 10 ns from the same tester edge. Paths
  between domains are checked for setup at that period and their hold is
  cut, because each clock tree is balanced only within its own domain.
* No capture mode is constrained. Within a domain the functional
  constraints cover capture at the shift clock. Between domains the hold
  check is cut in both modes, so the test program pulses one domain at a
  time for capture or masks the flops that capture from another domain.

Estimates and open figures
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - State
   * - setup at SS, functional mode
     - -19.5 ps WNS after placement with ideal clocks (run record Placed
       design), not recorded after routing
   * - hold at SS, functional mode
     - +20.8 ps after placement with ideal clocks, not recorded after
       routing or at FF
   * - timing through the SRAMs
     - an estimate, since the macros have a typical-only Liberty view,
       derated by 10% at every corner against 5% on the cells
   * - SRAM power
     - assumed per macro, as above
   * - clock insertion and skew
     - not recorded
   * - tile port window
     - not recorded on extracted parasitics
   * - static IR drop
     - not run
   * - DRC and LVS
     - not recorded
   * - placed cells
     - 44,380, of which 12,753 scan flops (run record Placed design)
   * - throughput, both lanes
     - 1061.2 Mpixel/s in the bench's workload run, against a goal of 1055
