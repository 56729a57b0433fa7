Voghera-ENC integration notes
=============================

Voghera-ENC is delivered as one flat hard block, ``voghera_enc``, on
ASAP7. It is a 5:1 strip of 321.84 x 66.96 um (core 317.52 x 62.64 um)
that sits between the DRAM controller to the north and the fabric switch to
the south. The two lanes enter on the west edge, the coded stream leaves on
the east edge, and the core clock and reset, the test pins and the AHB pins
are on the south edge. Signals route on M1 to M7 and the block's power grid
takes M8 and M9, so the chip cannot route signals across the block. The
outline and the pins are fixed since RTL freeze.

Release 2.4 is release 2.1's block, with two grades of the core clock, the
reset changes of releases 2.2 and 2.3, and release 2.4's functional SDC:
one layout, signed off with ``cclk`` at 1.11 GHz and at 1.25 GHz, with
release 2.1's ports, pins, outline, tile clocks, modes and port budgets.
The README states its sign-off state and names the commit and the run, and
the run records in ``runs/`` hold the report lines. The port budgets, the
lane and stream protocols and the registers are in the interface document
(Voghera-ENC interface).

Release 2.4
-----------

For the chip, against release 2.3:

* the functional SDC files give the clock pins that carry the lane clocks'
  duty uncertainty (175 ps of setup) the 10 ps hold uncertainty as well,
  one more line for each lane, so that every clock uncertainty on a pin
  names both setup and hold;
* the GDS, the LEF, the netlist, the Liberty models, the pin order and the
  shift-mode SDC files are release 2.3's byte for byte, and the SPEF files
  differ in their date line alone, so every figure below that names
  release 2.3 holds for release 2.4.

Releases 2.2 and 2.3
--------------------

For the chip, against release 2.1:

* every layer of the GDS, the netlist, the SPEF and the Liberty models
  change. The LEF holds the same pin shapes at the same places, the pin
  order file is release 1.4's byte for byte, and the outline is the same;
* the synchronized copies of ``cclk_rst_n`` and of the lane resets sample
  the assertion, so a domain's registers take their reset on the third
  rising edge of its clock after the fall (Resets and start-up, below);
* a lane's cclk side leaves reset on the third rising cclk edge after its
  tclkN side has left it, so ``tclkN`` must run until a lane reset is
  released;
* ``cclk_rst_n`` must be held for 8 tclk cycles and over three rising hclk
  edges;
* a coded tile of 0 bits leaves as one word with the first and last
  sideband bits set;
* the lane clocks may have a duty of 45 to 55%: the paths from their
  falling to their rising edges are timed with it;
* the block's power on the workload is 23.752 mW at 1.11 GHz and 24.624 mW at
  1.25 GHz (Power and IR drop, below);
* the scan chains are stitched again, so the test program's patterns must
  be generated again (Scan, below).

Grades
------

The chip picks a grade by the ``cclk`` it supplies. Every view below is
the same layout's, and the views that depend on the grade come once a
grade, named after the sign-off level that judged them.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``cclk``
     - Liberty models
     - Functional SDC
   * - ``voghera_enc``
     - 1.11 GHz (0.9009 ns)
     - ``voghera_enc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``voghera_enc_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
   * - ``voghera_enc_1250``
     - 1.25 GHz (0.8 ns)
     - ``voghera_enc_1250_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``voghera_enc_1250_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``

The shift-mode SDC (``voghera_enc_shift_CORNER.sdc``), the SPEF, the
netlist, the GDS, the LEF and the pin order serve both grades. The two
grades' models of one corner differ in their library name and in
``cclk``'s minimum period arc alone, which counts the grade's setup
uncertainty (774.1 against 772.1 ps at SS in the views of release 2.3).

Release 2.1 brought the grades. For the chip, against release 2.0:

* every layer of the GDS, the netlist, the SPEF and the Liberty models
  change. The LEF holds the same pin shapes at the same places, the pin
  order file is release 1.4's byte for byte, and the outline is the same;
* the reset inputs and the credit outputs are bounded inside the block to
  one ``cclk`` period of the grade, 0.9 ns at 1.11 GHz and 0.8 ns at
  1.25 GHz, and every path between two clocks likewise;
* the image coder takes more cycles per block (colour conversion one, the
  row pass one and the column pass two), which changes no port protocol
  and no decision latency;
* the block's power on the workload was 23.905 mW at 1.11 GHz and
  24.793 mW at 1.25 GHz;
* the scan chains were stitched again;
* the spare cells were placed again by the flow, 32 groups of 21 cells as
  in release 2.0.

Release 2.0
-----------

Each SRAM is clocked through a clock gate of its own, open only in the
cycles of its accesses, and synthesis gates the clock of every group of
eight or more registers that share a load enable. The coders, bit packers
and tile reader load their data registers only with the valid bit of the
data. The specification derives the power budget (Power). For the chip
this changes:

* every layer of the GDS, the netlist, the SPEF and the Liberty models. The
  LEF holds the same pin shapes at the same places as release 1.4's, the
  pin order file is release 1.4's byte for byte, and the outline is the
  same;
* the block's power on the workload (Power and IR drop, below);
* ``test_mode`` is now read: it holds every SRAM clock gate open, as
  ``scan_enable`` holds the register gates open in shift;
* the scan chains, which are stitched again and balanced, with the
  LOSSLESS register in a chain like any other register. The test
  program's patterns must be generated again for release 2.0 (Scan,
  below);
* the spare cells, which the flow now places itself: 32 groups of 21 cells
  on a grid of 2 rows by 16 columns, named ``spare_gNN_*``, with every placed
  cell within 30 um of a whole group (the specification's Floorplan, Spare
  cells). A metal-only change uses them as in release 1.2.

Earlier releases
----------------

Each earlier release is built from a commit of its own, where ``make``
with the target below rebuilds it from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Release run
     - Build at 11a8a45
   * - 1.0
     - first tape-out
     - 48191ad
     - ``make signoff-base``
   * - 1.1
     - functional ECO: read-only counters DROPPED_TILES0 and 1, 639 cells
       added and 227 removed
     - 3f5efc5
     - ``make signoff-eco1``
   * - 1.2
     - 33 groups of spare cells, 693 cells on free sites
     - 987b315
     - ``make signoff-spares``
   * - 1.3
     - metal-only change: ``CTRL.LOSSLESS`` from eight spare cells, 20 nets
     - 3608320
     - ``make signoff-eco2``
   * - 1.4
     - metal-only change: the LOSSLESS register joins cclk scan chain 3,
       4 nets
     - 0bfe38c
     - ``make signoff``

Releases 1.1 to 1.4 changed the RTL only through patches and the layout
only through stages on the previous release's database. Release 2.0 holds
their function as ordinary RTL and builds the block in one flow.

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
     - ``voghera_enc_MODE_CORNER.sdc`` for the modes ``func`` and
       ``shift`` and the corners SS, TT and FF (six files)
   * - Pin order
     - ``voghera_enc_pins.txt``, one line a pin with its edge and position
       from the die's south-west corner
   * - Per-lane skew script
     - ``lane_window.tcl`` with ``open_timing.tcl``

``make handoff`` writes the views and checks each one. It takes them from
the layout that ``HANDOFF_FINAL`` names (``build/flow/6_final`` unless
given), so that the views of another layout, such as a metal-only
change's, come from the same targets. ``make signoff`` adds the checks that
need the whole sign-off run or the views in place: the timing model in a
chip context, the skew script run from the hand-off folder, and the pins
against release 1.4's.

Constraints
~~~~~~~~~~~

The committed constraints place the stream, AHB and scan budgets at the
mean arrival of the clock at the block's registers, through a helper of the
sign-off installation. The hand-off SDC files are written again from them on
the final layout and read with no other file. Every loop and variable is
written out, and each budget names its clock and a reference pin: the clock
pin of the register whose arrival is nearest its clock's mean at that
corner. The sign-off times one corner a session and picks its reference
register at that corner alone, and so does each file, which holds at its
own corner only: the chip reads ``_SS.sdc`` with the SS model, and so on.
Until release 1.3 one file a mode served every corner, with the register
nearest the mean at SS, TT and FF together, and the stream outputs read up
to 4.4 ps apart from the sign-off at SS. The head of each file lists these
registers with their early and late arrival.

The hand-off check reads each file alone on the final netlist and the SPEF
of its corner, with that corner alone loaded, and compares the clocks and
the worst slack by check and clock and at every port with a session that
reads the committed constraints in the same way. It fails on an object that
matches nothing, a missing clock or a difference over 0.5 ps.

Timing model
~~~~~~~~~~~~

Each Liberty model is written in a session of its own with only its corner
loaded, because with several corners loaded every model gets the slow
corner's clock-to-output delays. The SPEF is extracted from the final DEF
as the sign-off extracts it, with the kit's via resistances, and is the
sign-off's SPEF line for line; the model is timed on it with every cell
arc taken on its own, as the sign-off's timer takes it. Until release 1.3
the views' own extraction and a timer setting that shortens the early
delay of gates whose inputs share one signal moved some port slacks by up
to 15 ps. The models come from a copy of the
functional constraints without the driving cell, whose delay would otherwise
enter every arc, and carry the block's 5% derates (10% on the SRAMs). The
model writer leaves the derates out of the clock-to-output tables while its
setup and hold tables keep them, so the flow scales each output's tables by
that output's ratio of derated to plain arrival (1.05 late, 0.95 early). The
chip must not derate the block again.

The reset inputs and the credit outputs are bounded to one ``cclk`` period
of the grade (0.9 ns or 0.8 ns) with ``set_max_delay
-ignore_clock_latency``, which counts no clock insertion.
The model writer counts the block's insertion into every arc, so the flow
writes each model a second time with the clock pins of the 18
reset-synchronizer flops and the two credit toggle flops held at zero
latency, and takes the pin groups of these six ports from it. Their arcs
therefore hold only the path inside the block. A reset arc is the path
from the pin to the synchronizer plus its setup or recovery time, and a credit arc
the path from the toggle flop's clock pin to the output.

Every ``tile*_data*`` and ``tile*_ctrl*`` port has setup and hold to both
edges of its own ``tclkN``. The hand-off check reads them at the worst point
of every table and fails when an arc is missing or setup plus hold does not
fit in the 400 ps window.

The context check puts each grade's SS, TT and FF models under a wrapper
with the hand-off SDC of their grade and corner, as a chip would read them,
and compares the port slacks with the block-level sign-off run of that
grade on the same layout. It fails when a tile, stream, AHB or reset port
reads more than 5 ps better in context than at block level, or a credit
output more than 5 ps better or worse. On release 2.3 every judged port
agrees within 1.8 ps, at both grades and every corner (release run,
run record of release 2.3); the largest difference of either grade:

.. list-table::
   :header-rows: 1

   * - Ports
     - At SS
     - At TT
     - At FF
   * - tile lanes
     - 0.4 ps
     - 0.4 ps
     - 0.4 ps
   * - stream
     - 1.6 ps
     - 1.5 ps
     - 1.8 ps
   * - AHB
     - 0.5 ps
     - 0.4 ps
     - 0.4 ps
   * - credit
     - 0.0 ps
     - 0.1 ps
     - 0.1 ps
   * - reset
     - 0.1 ps
     - 0.1 ps
     - 0.1 ps
   * - test, not judged
     - 0.9 ps
     - 0.8 ps
     - 1.3 ps

What remains on the stream outputs is mostly the reference register: the
router that writes the views and the sign-off's timer pick different
registers near the mean cclk arrival.

The models have these limits:

* The model writer leaves out exceptions written with ``-to`` or
  ``-through``, so the models time ``scan_out`` in the functional mode.
* The reset and credit arcs leave out the block's clock insertion, so they
  hold only under the hand-off SDC's ``-ignore_clock_latency`` bounds on
  these ports. Under an ordinary clocked budget the reset inputs would read
  pessimistic, but the credit outputs would read the cclk insertion (about
  280 ps at SS) early.
* The models are functional mode only (``scan_enable`` and ``test_mode``
  at 0).
* The kit has one set of extraction rules, so the three SPEF files carry
  the same parasitics. Only the Liberty models change with the corner.
* Paths through the SRAMs rest on their typical-only views and are
  estimates at every corner.

Abstract and layout
~~~~~~~~~~~~~~~~~~~

The LEF has every signal pin at the position and layer of the pin order
(M4 on the west and east edges, M5 on the south edge), and VDD and VSS pins
on M9: each of the block's M9 straps over its full length, 28 for VDD and
30 for VSS, which hold the feed points of the IR analysis below. M1 to M8
are blocked over the whole die, not only the core, because the block's own
wires cross the 2.16 um margin (the pin routes, the cclk route from the
south edge, and M7 straps). M8 holds the block's east-west straps at a
5.4 um pitch, which a chip strap on M8 would short. The chip's grid
therefore reaches the block on M9 alone. The hand-off check compares every
LEF pin shape with the DEF's ports, supplies included, and checks the
blockages, the feed points and the pin order.

The SRAM macros have no layout in the kit, so the GDS holds them as empty
cells of their names. The chip's GDS merge must supply the layouts of
``fakeram7_128x64``, ``fakeram_256x64`` and ``fakeram7_64x28``.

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
     - 1.11 GHz (0.9009 ns) or 1.25 GHz (0.8 ns), by grade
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
the fabric by the block's insertion delay, which the Liberty model
carries. The built trees of release 2.3, from its release run (the cclk
and capture-flop figures from the project's checks, the hclk figures from
the clock stage's report):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS
     - Spread, SS
     - Target
   * - ``cclk``, registers
     - 294.5 ps
     - 38.5 ps
     - insertion at most 350 ps, skew within 80 ps
   * - ``tclk0``, ``tclk1``, capture flops
     - at most 47.0 ps
     - window spread at most 7.7 ps
     - insertion at most 120 ps, spread within 60 ps
   * - ``hclk``, registers
     - 63.5 to 65.7 ps
     - 2.2 ps
     - none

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
     - the layout to time: the flow's database, a DEF, or Verilog netlists
       (then ``SPEF_FILE`` is needed)
   * - ``DESIGN_TOP``
     - the top module, when ``DESIGN`` holds netlists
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
   * - ``SPEF_BLOCKS``
     - pairs of instance and SPEF, each read for that instance after
       ``SPEF_FILE``
   * - ``LANE_PORTS``
     - port patterns of lane %d, by default ``tile%d_data* tile%d_ctrl*``
   * - ``LANE_CLOCK``
     - clock of lane %d, by default ``tclk%d``
   * - ``THREADS``
     - thread count, 4 by default

On the block, ``make check-window SPEF_SS=... SPEF_FF=...`` runs it at SS
and at FF, each in a session of its own, on the latest layout stage with
the functional constraints.

From the hand-off folder it runs on the block's netlist and SPEF alone,
with the kit's Liberty files. ``make handoff-skew`` runs it there twice at
each corner: on the block under its own names, and under a chip wrapper
(``tests/cases/chip_wrapper.v``) whose lane ports and clocks carry other
names (``chip_lane0_data``, ``fwd_clk0`` and so on), with
``LANE_PORTS="chip_lane%d_data* chip_lane%d_ctrl*"``,
``LANE_CLOCK="fwd_clk%d"`` and the block's SPEF read for the instance
through ``SPEF_BLOCKS``. The two runs must agree within 1 ps; in the
release run they agreed exactly (record ``release``).

On the chip, the script runs once per corner on the chip's own netlists,
constraints and extraction in the same way. The block's netlist must be
read, since the script ends each path at a capture flop, and the chip's own
SPEF must cover the nets to the block's pins: without it the block's port
nets lose their wire resistance and the figures come out about 0.5 ps
optimistic, with only a timer warning. Measured from the chip's pins, the
insertion includes the chip's clock route, so its 120 ps limit no longer
applies. The spread then covers the whole path from the chip's pins, and
the chip judges it against its own window budget, of which the block takes
60 ps.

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
     - 8 tclk cycles (20 ns), and over three rising hclk edges
     - tclk0 and tclk1 (receive hold), hclk (AHB ERROR)
   * - ``tclk0_rst_n``, ``tclk1_rst_n``
     - tclkN
     - 2 tclk cycles (5 ns)
     - cclk (FIFO read side, tile writer, classifier, credit logic)
   * - ``hclk_rst_n``
     - hclk
     - one rising hclk edge
     - none

Each reset may fall at any time and goes through a two-stage synchronizer
in every domain that uses it, so each domain's clock must run for the
reset to take effect. The synchronizers of ``cclk_rst_n`` and the lane
resets sample the assertion too: a domain enters reset on the second
rising edge of its own clock after the fall, and its registers take their
reset values on the third. ``hclk_rst_n`` clears its synchronizer at once,
as AHB expects, and the slave's registers take their reset values on the
first rising hclk edge. A domain leaves reset on the second rising edge of
its own clock after the input rises, and a lane takes its first half on
the second rising edge of tclkN. A lane's cclk side leaves reset only
after its tclkN side has taken the reset, on the third rising cclk edge
after the tclkN side leaves it, so tclkN must run until a lane reset is
released. Each reset must be low over at least one
rising edge of every clock that it resets, and ``hclk_rst_n`` must reach the
block free of glitches. Inside the block the path from each
reset pin to its synchronizers is bounded to one ``cclk`` period of the
grade, 0.9 ns at 1.11 GHz and 0.8 ns at 1.25 GHz.

The block handles a reset of any one domain alone, and the four may be
released in any order. At power-up this order is advised, since it drops no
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
while the encoder is disabled wait in their buffers. A lane that is not
used keeps ``tclkN_rst_n`` low, and its clock may then stop.

The front end keeps these credit rules:

* It resets its credit count and its toggle sampler from the same
  ``tileN_rst_n`` as the lane.
* It samples ``tileN_credit`` through two flops on ``tclkN`` from 16 tclk
  cycles after that reset is released, and counts one credit for each
  change.
* It starts with no credit, holds at most two, and sends a tile only while
  it holds one.

The encoder's toggles are at least 8 cclk cycles (7.2 ns at 1.11 GHz,
6.4 ns at 1.25 GHz) apart, and the
first after a lane reset comes at least 64 cclk cycles after the release
inside the encoder, so a two-flop sampler on ``tclkN`` sees each one. The
toggle is a level, and the chip may route ``tileN_credit`` with any delay as
long as it adds only buffers.

AHB clock ratio
---------------

The register bridge assumes that ``cclk`` runs at more than 1.5 times the
``hclk`` frequency. A request that an ``hclk`` reset drops stays low for at
least two hclk periods, and that must outlast the register file's access
of three cclk cycles. At the nominal clocks the ratio is 2.8 at 1.11 GHz
and 3.1 at 1.25 GHz. Any chip mode
that slows ``cclk`` while ``hclk_rst_n`` can be asserted must keep it.
``hclk`` may run at any frequency up to 400 MHz at which ``cclk`` stays
above 1.5 times it.

The slave takes a transfer in the first hclk cycle after ``hclk_rst_n`` is
released, while its reset synchronizer still holds it. This relies on the
AHB rule that the master drives IDLE while HRESETn is low. An access takes
4 to 8 hclk wait states at the nominal clocks, and one wait state then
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

The release run of release 2.3 gave a static drop of 0.74% (5.2 mV) on
VDD and 0.80% (5.6 mV) on VSS at 1.25 GHz, at the workload power of
24.6 mW (typical corner, the bench's workload run for activity), of which
13.7 mW is in the SRAM macros, and 0.71% and 0.74% at 1.11 GHz, at
23.8 mW. The release run of release 2.0 gave 0.70% and 0.66% at 23.0 mW;
release 1.4
took 47.1 mW, 33.9 mW of it in the macros, and dropped 1.77% and 1.41%. The SRAM figures come from the macros' views and
the specification's figures (1.0 mW for each 128x64 macro, 1.5 mW for each
256x64 macro and 0.4 mW for the quantization table), so power and drop are
estimates. Most of release 2.0's saving is in the SRAMs' clock pins, whose
views charge every clock edge alike: a compiled SRAM that charges an idle
edge less would save less, and the chip's power budget should carry that
margin.

Scan
----

The block has eight scan chains, one clock domain each, stitched by
location after the first global placement and running west to east through
the strip in columns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in the release netlist
   * - 0 to 4
     - cclk
     - 2,568 in chains 0, 1 and 3, 2,569 in chains 2 and 4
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
instance). The LOSSLESS register (``u_reg_file.lossless_q``) is in chain 2
like any other register, and the 64 spare flops are in none. The chains
differ from release 2.1's in every position, so the test program's
patterns must be generated again for release 2.3.

* ASAP7's scan flop has only an inverted output, so every stage of a chain
  inverts. A bit that passes an odd number of flops leaves the chain
  inverted, and the patterns must follow the chain record.
* The falling-edge flops lead chains 5 and 6, so each shift moves every bit
  exactly one stage.
* The 36 synchronizer flops and the 22 reset-synchronizer flops are plain
  flops and stay off the chains. In a capture that follows no reset, the
  synchronizer flops and the SRAM outputs are the sources of every unknown
  value captured, none of them the LOSSLESS register. The scan capture
  check lists the flops and sources for a capture of every clock at once
  and of each clock alone (run record of release 2.3).
* Some clock gates that synthesis added take their enable from the
  synchronizers. With ``test_mode`` high the logic behind those
  synchronizers reads fixed values (the lane FIFOs never read as empty, the
  synchronized counts read zero, and the register bridge reads the
  acknowledge low and the request high), so in release 2.3 no flop sees an
  unknown clock edge in a capture. In a capture of every clock 59 flops
  capture an unknown value, from 12 sources (2 SRAM outputs and 10 flops
  outside the chains), and must be masked.
* ``scan_enable`` enters through its own port buffer and reaches every scan
  flop and every register clock gate's test enable through a buffer tree,
  so every register is clocked in shift. Case
  analysis holds it in both modes, so its transitions are timed in neither,
  and the test program must let it settle before the next clock pulse.
* ``test_mode`` holds the eight SRAM clock gates open. It is 0 in the
  functional mode and 1 in shift and in capture, so the SRAMs are clocked
  in every test cycle and act on their ``ce_in`` as in the functional
  mode.
* In shift every clock port runs at 10 ns from the same tester edge. Paths
  between domains are checked for setup at that period and their hold is
  cut, because each clock tree is balanced only within its own domain.
* No capture mode is constrained. Within a domain the functional
  constraints cover capture at the shift clock. Between domains the hold
  check is cut in both modes, so the test program pulses one domain at a
  time for capture or masks the flops that capture from another domain.

Open items and estimates
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - timing through the SRAMs
     - an estimate, since the macros have a typical-only Liberty view,
       derated by 10% at every corner against 5% on the cells; hold at their
       inputs keeps 15 ps more margin for it (+30.5 ps at FF)
   * - SRAM power and IR drop
     - estimates, from the specification's SRAM power
   * - SRAM layouts
     - not in the kit; the chip's GDS merge must supply them
   * - DRC
     - the kit's deck judges a draw of windows in each run; on release 2.3
       the whole run's draw and 22 more judged 218 of the 231 windows, with
       no marker in the judged rules (run record of release 2.3); the 13
       windows that no draw among seeds 1 to 100 reaches were not checked
   * - LVS
     - the kit has no LVS deck; the sign-off traced the GDS's metal and vias
       to the cells' pins, with the SRAMs as black boxes
   * - scan outputs in the timing model
     - timed in the functional mode (above)
   * - reset and credit arcs in the timing model
     - without the block's clock insertion, so right only under the
       hand-off SDC's bounds of one ``cclk`` period (above)
   * - mutant 22 (mutant 21 of earlier releases)
     - survives the sign-off's mutant check, since no port can see it; the
       project's own bench checkers, which the sign-off's bench may not
       hold, catch it (record ``mutant_survivors``)
   * - unknown captures
     - 59 flops capture an unknown value from the SRAM outputs and the
       flops outside the chains; the test program must mask them (Scan,
       above)
   * - spare cells in the chip's test
     - the unused ones' stuck-at faults are untestable, since their inputs
       are tied and their outputs open (the specification's Spare cells)
   * - throughput, both lanes
     - 1061.2 Mpixel/s in the bench's workload run, against a goal of 1055
