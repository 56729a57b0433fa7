Release 2.4
===========

Release 2.4 is release 2.3's layout with the functional constraints mended (commit ad3cc38):

- The lane clocks' duty uncertainty, 175 ps of setup on the clock pins of the 666 registers and
  clock gates that the falling-edge flops feed, now comes with the clocks' 10 ps of hold
  uncertainty on the same pins, so that every clock uncertainty on a pin names both sides.
- Hold repair's wider margin at the SRAM clock pins is set with the setup uncertainty of each
  pin's worst setup path beside it, and both are removed after the repair.

The timer used for sign-off gives a pin with one side of its uncertainty set the clock's value
for the other side, so no slack moves. A probe on the routed database of this commit's flow,
timed at FF with the sign-off run's extracted parasitics at 1.25 GHz, gave the same hold slack
at each of 28,457 endpoints under release 2.3's constraints and under these.

Runs
----

1. The whole flow from synthesis on the working build, with ``build`` empty, at
   ``THREADS=8``: the final DEF, GDS and netlist have release 2.3's md5 (``e7194f69...``,
   ``de9aff52...``, ``8dc35b2a...``).

2. Record run, ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on that build.
   The constraint file's comments were edited while it ran, and the 1.11 GHz level's exceptions
   check read the statements' line numbers one line off the file it then found:
   ``SIGNOFF FAIL voghera_enc ... failed: exceptions`` (3 exceptions with no reason and 13
   matching no path, all named one line above their statements). The 1.25 GHz level gave
   SIGNOFF PASS, and all 16 project checks and the view checks passed. Its figures at both
   levels equal those in ``runs/signoff.csv``, which is unchanged.

3. Release run, from a clean clone of commit ad3cc38 beside the working copy, with an empty
   ``build``::

     make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

   It exited 0, with every step of the target passing::

     SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: ... synth_cells=41220 die_area_um2=21550 cell_area_um2=8717.3 power_mw=23.752
       period_ns=0.9009 setup_slack_ns=0.1225 hold_slack_ns=0.009041 ... cell_power_mw=10.159
     SIGNOFF PASS voghera_enc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: ... power_mw=24.624 period_ns=0.8 setup_slack_ns=0.028037 hold_slack_ns=0.009041
       ... cell_power_mw=10.949
     PASS  record       18 of 18 items passed, 0 s
     checks: all 16 passed

   Its final DEF, GDS and netlist have release 2.3's md5 as well.

Views
-----

``make handoff THREADS=8`` on a clean clone of commit c9ba614 (release 2.3's constraints and
flow), against the release run's views: the GDS, LEF, netlist, the six Liberty models, the
pin order and the three shift-mode SDC files are the same byte for byte. The six functional
SDC files and the two view files differ by the two lines of hold uncertainty on the duty
uncertainty's pins (one for each lane) and the comment above them. The SPEF files differ in
their date line alone.

Figures
-------

Every figure of the release run, of its project checks (lane window, cclk skew, lane duty,
tile-port window, timing models in context, SLVT share, utilization, decision latency, reset
X, scan shift and capture, spares, bench properties) and of its view checks equals release
2.3's in runs/release_2_3.rst; a few of them, from this run's log:

- setup +122.5 ps (1.11 GHz) and +28.0 ps (1.25 GHz), hold +9.0 ps; power 23.752 and 24.624 mW,
  10.159 and 10.949 mW outside the macros;
- coverage 99.90% of lines and 99.35% of branches; mutants 29 of 30 (1.11 GHz) and 28 of 30
  (1.25 GHz), control 19 of 20; survivors 22 and 107, and 4 at 1.25 GHz;
- lane duty at SS: setup 471.4 / 411.3 ps over 334 endpoints each with 175.0 ps of uncertainty,
  hold 1,304.6 / 1,284.8 ps;
- cclk skew 38.5 ps SS and 29.8 ps FF; lane insertion 47.0 / 46.1 ps, spread 7.1 / 7.7 ps (SS);
- tile-port window 165.7 ps worst at SS; the hand-off SDC within 0.5 ps of the block's run
  (largest 0.000 ps) at every corner.

Not run again
-------------

The DRC seed runs and ``make clock-cells`` were not run on this release: their inputs, the
final DEF and GDS, are release 2.3's byte for byte, and runs/release_2_3.rst holds their
results (218 of 231 windows judged with no marker; 1,231 clock buffers and 735 clock gates).
