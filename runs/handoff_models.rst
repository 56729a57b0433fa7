Hand-off timing models against the sign-off run
===============================================

The hand-off views of ``voghera_enc`` (LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC
and pin order) are written from each release's final layout by ``make handoff`` and its
release targets. The context check puts the SS and FF models under a wrapper with the
hand-off SDC and compares each port's slack with the block-level sign-off run, and a port
may read at most 5 ps better in context (the credit outputs 5 ps either way, where they had
10 ps before). On release 1.3 the models read up to 15.3 ps apart from the sign-off, and
``stream_data[60]`` failed by 0.2 ps. Three causes were found (the extraction, the reference
registers of the SDC and the router's timer on one AO32), the zero-latency reset and credit
arcs were found sound, and the LEF's pin order of release 1.3 was traced to its database. We
fixed each in the views' generation and rebuilt the views of releases 1.0 to 1.3 with the same
scripts, and wrote release 1.4's with them.

Every figure below is context minus block-level slack, in ps, from ``make handoff-context``
against a sign-off run of the same layout made with
``signoff run signoff/NAME.toml -j 4 --only parasitics,slack --out build/signoff/views_NAME``,
or, for release 1.4, its whole sign-off run.
The repeated block-level run matched each sign-off run's 388 port figures within 0.001 ps.

Causes and fixes
----------------

Extraction
~~~~~~~~~~

A missing via resistance was suspected. That is not what happened in the router's session:
the final database already carries V1 to V8 at 17.2, 11.8, 8.2 and 6.3 ohm, because
the final stage sources the kit's ``setRC.tcl``, and the router's SPEF shows them (17.16 ohm
on the first via of ``tile0_credit``). Setting them again changed nothing. The difference
is the router's own extraction engine, which builds other RC networks from the same rules:

* ``net2394`` (``rebuffer1575`` to ``rebuffer2394``, on the ``tile0_credit`` path) has the
  same total R and C in both SPEFs, but 16.8 ps of wire delay against the sign-off's 22.0 ps;
* ``net2772`` (after the ``cclk_rst_n`` input buffer) has 3.44 fF against 3.00 fF.

Timed by OpenSTA on the sign-off's netlist and constraints, the router's SPEF alone moved
``tile0_credit`` by +6.8 ps, ``cclk_rst_n`` by -6.3 ps, the stream outputs by -6.5 to +6.2 ps
and the AHB ports by up to 4.4 ps. OpenROAD's ``extract_parasitics`` on the final DEF, with
the kit's via values set on the cut layers first, gives the sign-off's SPEF line for line
(past the date), at SS, TT and FF. Without the via values that extraction would have none,
since a DEF carries no via resistance.

Fix: ``flow/handoff.tcl`` has a parasitics step, run by OpenROAD on the final DEF
(``HANDOFF_STEP=parasitics``). It reads the ``set_layer_rc -via`` lines of
``$PLATFORM_DIR/setRC.tcl`` at run time, sets them after the corner's libraries are read (so
that the kit's kohm become ohm), prints the values, and stops if the file gives none::

  handoff: via resistance V1 17.2, V2 17.2, V3 17.2, V4 11.8, V5 11.8, V6 8.2, V7 8.2, V8 6.3 ohm

The kit gives V9 no value and the sign-off sets 6.3 ohm there. No signal net reaches V9, so
the two SPEFs are still equal. The router writes the model from that SPEF.

Reference registers
~~~~~~~~~~~~~~~~~~~

The hand-off SDC was written with SS, TT and FF loaded at once, so one register served the
output budgets at every corner. The sign-off, one corner a session, picks its own at each
corner (at SS ``u_image_coder.u_transpose_buffer.g_half[0].g_row[6].bank[10]``, at TT a
``u_palette_coder`` register and at FF a ``u_classifier_1`` one). This was the 4.4 ps on the
stream outputs and the ``stream_data[60]`` miss.

Fix: every mode's SDC is now written once a corner, with that corner's libraries and SPEF
alone, as ``voghera_enc_MODE_CORNER.sdc`` (six files in place of two). The skew check, the
context check and the bad-input check read the file of their corner. The SDC check reads each
file and the committed constraints in like sessions of one corner and compares 433 (func) and
462 (shift) figures at each corner; all agree within 0.001 ps.

The router's helper picks ``...u_zigzag_buffer.g_half[0].g_column[1].bank[59]`` at SS where
the sign-off picks ``...u_transpose_buffer...bank[10]``. Both lie within 0.01 ps of the mean,
and the router's clock arrivals differ from OpenSTA's by up to 0.035 ps, which is enough to
swap them. Their late arrivals lie 0.9 ps apart, which is most of what is left on the stream
ports.

Reset and credit arcs
~~~~~~~~~~~~~~~~~~~~~

We found no fault here. With the SPEF of OpenROAD, the arcs taken at zero latency on the 20
register clock pins put the four resets within 0.5 ps and the two credits within 0.4 ps of the
sign-off, at SS and FF. The bad-input check still fails the models whose recovery arc loses
the insertion again or whose credit arcs carry it. The 6.5, 7.9 and -6.4 ps seen before came
from the extraction.

AO32 on the AHB hold paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

``_70303_`` (``AO32x1_ASAP7_75t_R``) has ``B1`` and ``B2`` on one net. The router times
inputs that carry one signal as switching together and takes 15.4 ps off the early delay of
each ``B1`` arc (30.91 ps in the table, 15.40 ps off), so the earliest ``haddr[1:0]`` and
``hsize[2:0]`` paths read 14.74 ps through it where OpenSTA reads 29.37 ps. The same correction moved the setup arcs of ``stream_ready`` (-6.5 ps at SS once the other
causes were fixed). The tool notes (``tools/back_end.rst``, Inputs that switch together)
give the cause and the setting that turns it off.

OpenROAD's ``write_timing_model`` was measured as the stand-in in the same per-corner session
(OpenROAD extraction, the views SDC, the zero-latency arcs of the bounded ports, but without
the flow's derate scaling of the output tables). Its models have scalar arcs, with no slew or
load index, and in context they read far from the sign-off at SS, also where the derates play
no part (tile hold, resets):

============ ================== ==================
Ports        OpenROAD's model   Router's, before
============ ================== ==================
tile lanes   max +0.9 to +1.7,  +0.2 to +0.6,
             min +6.9 to +7.0   -0.5 to -0.3
stream       max +9.7 to +27.9, -8.8 to -4.3,
             min +27.2 to +60.4 +0.4 to +5.2
AHB          max -2.2 to +17.3, -5.0 to +0.3,
             min +9.6 to +44.1  -15.3 to +4.7
credit       -17.5 to -16.1     -3.0 to +6.5
reset        +10.0 to +19.1     -6.4 to -1.0
============ ================== ==================

(The OpenROAD models were read with the old all-corner SDC, so its stream columns also hold
the reference register's 4.4 ps.) It is no stand-in. We keep the router's model writer and
give its session the timer settings for views: ``flow/handoff.tcl`` sources the file that make
passes as ``TIMER_SETUP``, which is ``PNR_VIEW_SETUP`` of ``tools/views.mk``
(``tools/view_timer.tcl``, which turns the correction off). The models' rule depends on that
file.

Pin order of the LEF
~~~~~~~~~~~~~~~~~~~~

Every release writes the same DEF PINS section, sorted by name with ``VDD`` and ``VSS``
first. Releases 1.0 to 1.2 have their database built in the flow, where the ports come from
the netlist and the supplies follow, and the abstract writer lists pins in database order.
Release 1.3's database is read from the spliced DEF (``flow/eco_load.tcl``), so its pins took
the DEF's order. The 226 pin statements were otherwise equal, shape for shape.

Fix: ``flow/handoff_abstract.tcl`` rewrites the written LEF with the signal pins by name and
then the supply pins by name, and stops if the pin statements it finds do not match the
block's ports.

============================== =========================================
LEF                            Against release 1.2's (old writer)
============================== =========================================
1.0, 1.1 and 1.2, new writer   byte for byte
1.3, old writer                VDD and VSS first, else equal
1.3, new writer                byte for byte
1.4, new writer                byte for byte
============================== =========================================

Release 1.3 before and after
----------------------------

Largest difference (context minus block, ps) by corner, port group and check. Test ports are
not judged. The middle column has the extraction and SDC fixes without the timer setting.

====== =========== ===== ==================== ================ ================
Corner Ports       Check Before               Without setting  After
====== =========== ===== ==================== ================ ================
SS     tile lanes  max   +0.6                 +0.3             +0.3
SS     tile lanes  min   -0.5                 -0.3             -0.3
SS     stream      max   -8.8 (sideband[3])   -6.5 (ready)     -0.5 (ready)
SS     stream      min   +5.2 (data[60])      -2.3 (ready)     +1.5, -1.5
SS     AHB         max   -5.0 (hreadyout)     -0.8             -0.8 (hreadyout)
SS     AHB         min   -15.3 (hsize[0])     -15.9 (hsize)    -0.3
SS     credit      max   +6.5 (tile0)         -0.4             -0.4
SS     reset       max   -6.4 (cclk_rst_n)    -0.5             -0.5
SS     test        max   +5.7 (scan_in[5])    -0.7             -0.7
SS     test        min   +5.5 (scan_in[2])    -1.5             -1.5 (scan_in[3])
FF     tile lanes  max   +0.3                 +0.2             +0.2
FF     tile lanes  min   -0.5                 -0.3             -0.3
FF     stream      max   -4.7 (data[60])      -3.2             -0.9 (data[17])
FF     stream      min   +2.5 (data[60])      +0.4             -0.5, +0.4
FF     AHB         max   -2.3 (hrdata[3])     -0.5             -0.5
FF     AHB         min   -7.8 (hsize[0])      -7.9 (hsize)     -0.3
FF     credit      max   +7.9 (tile0)         -0.1             -0.1
FF     reset       max   -2.7 (cclk_rst_n)    -0.3             -0.3
FF     test        max   +5.5 (scan_in[5])    +0.3             +0.3
FF     test        min   -4.6 (scan_in[5])    -0.5             -0.5
====== =========== ===== ==================== ================ ================

``stream_data[60]`` now reads -0.2 ps (max) and +1.5 ps (min) at SS, so its row left
``signoff/pending``.

Releases 1.0 to 1.4
-------------------

Each release's views were written again into its own folder by ``make handoff`` with the
release's ``HANDOFF``, ``HANDOFF_FINAL``, ``LOGS`` and ``REPORTS`` (the settings of
``handoff-eco1``, ``handoff-spares``, ``handoff-eco2`` and ``handoff-eco3``), then
``handoff-context`` against the release's own run, ``handoff-skew`` and ``handoff-bad-inputs``.
Every check passed.

Largest difference at any port of the group (ps, either side):

======= ====== ===== ====== ===== ====== ===== ====
Release Corner Lanes Stream AHB   Credit Reset Test
======= ====== ===== ====== ===== ====== ===== ====
1.0     SS     -0.3  -1.3   -0.8  -0.3   -0.5  -0.6
1.1     SS     -0.3  -1.1   -0.8  -0.4   -0.5  -0.7
1.2     SS     -0.3  -1.0   -0.8  -0.4   -0.5  -0.8
1.3     SS     -0.3  -1.5   -0.8  -0.4   -0.5  -1.5
1.4     SS     -0.3  -1.5   -0.8  -0.4   -0.5  -1.5
1.0     FF     -0.3  -1.5   -0.5  -0.1   -0.3  -1.4
1.1     FF     -0.3  -0.8   -0.5  -0.1   -0.3  -0.6
1.2     FF     -0.3  -0.9   -0.5  -0.1   -0.3  -0.4
1.3     FF     -0.3  -0.9   -0.5  -0.1   -0.3  -0.5
1.4     FF     -0.3  -0.9   -0.5  -0.1   -0.3  -0.5
======= ====== ===== ====== ===== ====== ===== ====

On each release the views' own check (18 views), the SDC check (433 and 462 figures a corner,
within 0.001 ps), the tile window, the context check at SS and FF (the repeated block-level
run within 0.001 ps of the sign-off's 388 port figures), the skew check and the bad-input
check passed. The views of releases 1.0 to 1.4 are in ``build/handoff``,
``build/eco1/handoff``, ``build/spares/handoff``, ``build/eco2/handoff`` and
``build/eco3/handoff``, and release 1.4's LEF equals release 1.2's.

The sign-off runs of releases 1.0 to 1.3 are ``--only parasitics,slack`` runs under
``build/signoff/views_base``, ``views_eco1``, ``views_spares`` and ``views_eco2``, and release
1.4's is its whole run (runs/eco3.rst). On release 1.3 the SS tile window keeps 239.2 ps of margin (lane 0) and the
skew check reads 43.6 ps of insertion and 3.7 ps of spread on lane 0 at SS, the chip run
equal to the block's.

The bad-input check now has nine damaged inputs. The new one shortens the late
``tile0_credit`` arcs by 7.5 ps, which the 5 ps limit fails and the old 10 ps one would have
passed::

  PASS bad input, model with the late tile0_credit arcs 7.5 ps shorter: the check failed (FAIL SS tile0_credit max: 7.3 ps better in context (519.4 ps at block level, 526.7 ps in context))

Open items and what went unchecked
----------------------------------

* Without ``PNR_VIEW_SETUP`` the models are written with the correction on, and the AHB hold
  differences of 15.9 ps (SS) and 7.9 ps (FF) and 6.5 ps on ``stream_ready`` setup come back.
  The context check does not fail them, because they read worse in context.
* The router's helper picks the SS cclk reference register from arrivals up to 0.035 ps apart
  from the sign-off's, so it can pick a neighbour of the sign-off's register (0.9 ps later at
  its late arrival on release 1.3). This is most of what is left on the stream ports.
* The TT model and SDC are not checked in context.
* OpenROAD's ``with_output_to_variable`` runs its body in a frame of its own and returns an
  error as its result, so ``read_constraints_strictly`` of ``flow/checks.tcl`` reads nothing
  and reports nothing under OpenROAD. The parasitics step reads no constraints, so it is not
  affected.
