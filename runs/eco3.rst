Release 1.4: the LOSSLESS register in a scan chain
==================================================

Release 1.4 joins release 1.3's LOSSLESS register (``spare_g32_sdf_0``) to cclk scan chain 3
in metal alone, between ``u_reg_file.read_data_q[7]`` and ``u_reg_file.read_data_q[5]``,
and takes its scan enable from the ``scan_enable`` leaf ``net176``. The RTL is release
1.3's. The patch ``eco/voghera_enc_eco3.patch``, applied after release 1.3's, changes the
bench only (runs/mutant_survivors.rst, Release 1.4). The map is in the specification
(Floorplan, Metal-only change of release 1.4). The figures below come from the whole run of
``signoff/voghera_enc_eco3.toml`` with ``--record`` on the working build
(``build/signoff/eco3``), from ``make eco3-paths`` on its parasitics and from the project's
own checks on the same layout.

The stage
---------

::

  5_7_route: done in 4 s
  eco3: 4 nets to route (0 new), 52257 nets held with 929000 shapes
  eco3: 0 router markers, 0 nets without wiring
  eco3 splice: 4 nets rewired and 0 added, 52336 taken from the start unchanged
  eco3: 4 nets rerouted, 0 new and 4 of the start's, 0 removed
  6_final: done in 12 s

``make eco3`` runs the scripts of release 1.3's change, which now take the change's
connections from a config file (``flow/eco_route.tcl`` with ``flow/eco3_config.tcl``). Release
1.3 rebuilt through the same scripts gave its final DEF byte for byte (md5 ``a020084d...``).
The stage was run twice from an empty ``build/eco3`` at eight threads and gave the same DEF
(``1471373214dd...``) and netlist (``1c0cd0d5dab3...``) both times. The GDS merge stamped
the date into the library and every cell, so the two GDS files differed in 992 bytes. The
merge now writes no timestamps (``flow/merge_gds.py``), and the GDS repeats too
(``8ec52b5914ce...``).

Nets rerouted, and the goal of 4:

* ``_00077_``, the QN of ``read_data_q[7]``, which now feeds the register's SI instead of
  ``read_data_q[5]``'s;
* ``eco2_lossless_n``, the register's QN, which gains ``read_data_q[5]``'s SI;
* ``net176``, the ``scan_enable`` leaf that gains the register's SE;
* ``spare_g32_tielo_1_net``, which gives up the register's SI and SE and keeps five inputs.

A net whose pins change is routed again whole, so these 4 are the least that the change can
touch. Each lay on M4 or below in release 1.3, so M4 stays the top layer of the change.

================================ =========== ===========
Net                              Release 1.3 Release 1.4
================================ =========== ===========
``_00077_``                      3.22 um     3.55 um
``eco2_lossless_n``              1.19 um     2.00 um
``net176``                       10.14 um    10.29 um
``spare_g32_tielo_1_net``        2.85 um     2.76 um
================================ =========== ===========

GDS layers
----------

``make eco3-layers`` compares the merged GDS with release 1.3's and with release 1.2's, layer
by layer, with the cell instances the same in name and place::

  against release 1.3: 7 of 44 layers differ in wiring (M1 M2 V1 V2 M3 V3 M4), cell instances the same
    M1 7, V1 7, M2 16, V2 26, M3 11, V3 8, M4 3 polygons changed
  against release 1.2: 7 of 44 layers differ in wiring (M1 M2 V1 V2 M3 V3 M4), cell instances the same
    M1 96, V1 96, M2 179, V2 251, M3 166, V3 146, M4 63 polygons changed

V4 and every layer above, the pins, labels and outline are those of releases 1.3 and 1.2. M1
and V1 change where the router lands a wire on a cell pin.

Changed paths
-------------

``make eco3-paths`` gives, for each changed net and each mode and corner in a session of its
own on the sign-off run's parasitics, its length and delays and the worst setup and hold path
through it, and the worst setup and hold into the two moved scan inputs. Scan inputs are
timed in both modes, since the functional constraints do not cut them.

======================================== ========== ======== ========== ========
Path                                     Setup SS   Hold SS  Setup FF   Hold FF
======================================== ========== ======== ========== ========
``read_data_q[7]`` to LOSSLESS SI, shift +9666.4 ps +68.3 ps +9737.9 ps +23.3 ps
LOSSLESS to ``read_data_q[5]`` SI, shift +9662.9 ps +69.1 ps +9735.8 ps +24.2 ps
``read_data_q[7]`` to LOSSLESS SI, func  +749.3 ps  +68.3 ps +820.8 ps  +23.3 ps
LOSSLESS to ``read_data_q[5]`` SI, func  +745.8 ps  +69.1 ps +818.7 ps  +24.2 ps
Worst through ``_00077_``, func          +707.4 ps  +68.3 ps +809.8 ps  +23.3 ps
Worst through ``eco2_lossless_n``, func  +349.5 ps  +69.1 ps +614.2 ps  +24.2 ps
``net176``, ``spare_g32_tielo_1_net``    none       none     none       none
======================================== ========== ======== ========== ========

In release 1.3 the link from ``read_data_q[7]`` into ``read_data_q[5]``'s SI held +67.1 ps
at SS and +22.8 ps at FF in shift (``flow/eco_paths.tcl`` on release 1.3's layout with its own
sign-off parasitics). The new links are as short, between flops of one clock leaf, so they
need no delay cell and the spare check counts no further spare. ``net176`` is held by case
analysis in both modes and the tie net has no timed path. The worst path through
``eco2_lossless_n`` is the LOSSLESS flop into bit packer 1, which the change leaves as it was.

Scan
----

The chain record of release 1.4 (``build/eco3/scan_chains.txt``) is release 1.3's with the
register after ``read_data_q[7]`` (``flow/scan_chain_insert.py``)::

  scan chain insert: spare_g32_sdf_0 joins chain 3 (cclk) after u_reg_file.read_data_q[7]$_DFFE_PP_, before u_reg_file.read_data_q[5]$_DFFE_PP_
  scan chain insert: chain 3 has 2484 flops, 2483 before

Chain 3 now has an even number of flops, so a bit that crosses it whole leaves it as it went
in. The flush check counts a spare flop that the record lists as a chain flop, and leaves out
only the spare flops that it does not list (65 in release 1.4, 66 in releases 1.2 and 1.3).
It flushes all eight chains of release 1.4's netlist, and fails on a copy with
``read_data_q[5]``'s SI put back on ``_00077_``.

The new capture check (``checks/scan_capture.sh``) loads every chain with the test clock on
every clock port, applies one capture pulse with ``scan_enable`` low and no reset, and unloads.
In gate simulation the load sets every flop outside the chains too, which a test program
cannot rely on, so the bench forces every flop outside the chains and every SRAM output
unknown after the load. Every net is sampled at each capture edge, and every flop that
captures an unknown value is traced back to where the unknown starts. On release 1.4::

  spare_g32_sdf_0: chain 3 flop 1258 of 2484, QN 0 after the load (as sent), 0 after the capture, 0 in unload cycle 1226 (as captured)
  235 flops capture X, from 40 sources
    SRAM: 4 sources reach 125 flops
    non-scan-flop: 36 sources reach 110 flops
  u_bit_packer_1: 14 result flops fed by spare_g32_sdf_0, 0 capture X from it
  PASS scan capture: spare_g32_sdf_0 loaded and read by shift and the source of no X, 235 flops capture X from 40 other sources

On release 1.3 the same check fails: the register is in no chain, and its unknown reaches 7
of the 14 result flops of bit packer 1 (``final_bits_q[3,5,7,8,9,11]`` and ``final_over_q``)
in a capture without reset. Flops that capture an unknown value on release 1.4, with their
sources (the full list is ``x_sources.rpt`` in the check's build folder):

=================================================== ================================================ =====
Source                                              Flops that capture X                              Count
=================================================== ================================================ =====
``u_tile_buffer_2``, ``u_tile_buffer_3`` SRAMs      ``u_tile_reader.word_q``                           48
``u_huffman_table`` SRAM                            ``u_huffman_coder.code``, ``code_length``          21
``u_huffman_table`` and ``u_quant_table`` SRAMs     ``u_reg_file.read_data_q``                         28
``u_quant_table`` SRAM                              ``u_quantizer.reciprocal``                         28
``u_lane_rx_0.u_write_sync``                        its second stage, ``read_binary_q``,              31
                                                    ``word_q``, ``word_valid_q``
``u_lane_rx_1.u_write_sync``                        the same                                          38
both lanes' ``u_header_sync``                       their second stage,                               12
                                                    ``u_buffer_manager.credit_pending_q``,
                                                    ``started_q``
both lanes' ``u_drop_sync``                         their second stage, ``drop_pulse_q``,             10
                                                    ``drop_seen_q``
``u_reg_bridge.u_acknowledge_sync_2ff``             its second stage, ``u_ahb_slave.read_data_q``,    17
                                                    ``pending_q``, ``ready_q``, ``request_q``
``u_reg_bridge.u_request_sync_2ff``                 its second stage, ``taken_q``                      2
=================================================== ================================================ =====

``checks/scan_bad_inputs.sh`` shows the checks failing on their bad inputs::

  scan bad inputs: scan_shift failed as it must: FAIL scan shift: 1 of 8 chains in build/eco3/checks/bad_scan/cut_link.v
  scan bad inputs: scan_capture failed as it must: FAIL scan capture: 614 flops of chain 3 are not loaded as sent, first u_reg_file.counter_q[2][6]$_DFFE_PP_
  scan bad inputs: scan_capture_start failed as it must: FAIL scan capture: spare_g32_sdf_0 is in no chain of build/eco1/5_4_functional_scan_chains.txt
  scan bad inputs: PASS, every check failed on its bad input

Limits of the capture check:

- The list of flops that capture X depends on the load pattern, because the state that the
  load sets decides which gates pass an unknown. Patterns 0 to 6 gave 139 to 243 such flops
  on release 1.3, and only pattern 2, the one the check uses, opened packer 1's gate there.
  On release 1.4 that pattern leaves the gate closed, so the register's value does not reach
  the packer in this capture, which the check allows since a loaded register carries no
  unknown.
- Every SRAM output is taken as unknown, as test generation does. The test clock pulses every
  clock port at once; a capture of one clock domain at a time was not simulated.
- The last falling-edge flop of chains 5 and 6 is overwritten before the unload reaches it,
  so 326 of their 327 captured values are read.

DRC
---

A draw's windows do not depend on the layout, so the windows that hold a changed wire were
listed from the DEFs of releases 1.3 and 1.4: 20.0, with every changed net and the register,
and 21.0, which ``net176`` reaches. No spare cell comes into use. The whole run's own draw
judges 21.0 and seed 8 judges 20.0 (the draws of release 1.2's record, runs/spares.rst).
``make eco3-drc-seeds`` ran ``signoff run signoff/voghera_enc_eco3.toml --only drc --seed 8
-j 3 --out build/eco3/drc_seed_8`` beside the whole run::

  PASS  drc          3 of 3 items passed, 514 s
        note: 46480 markers lie in 14 rules that stock blocks break too, and are not judged

``flow/drc_windows.py --die 321.84 66.96 --grid 33 7`` on the two runs' drc folders found
each draw's 47 windows to be those of release 1.2's record, 84 of the 231 together, both
windows of the change among them. No marker lies in a judged rule in either. The other
windows hold nothing of the change, so their layout is release 1.3's.

Sign-off
--------

::

  PASS  frozen       18 of 18 items passed, 162 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  slack        45 of 45 items passed, 259 s
  PASS  rtl          7 of 7 items passed, 486 s
        note: not a full proof: 137 of 39505 compare points rest on 20000 random cycles
  PASS  clocks       28 of 28 items passed, 495 s
  PASS  drc          3 of 3 items passed, 938 s
  PASS  mutants      2 of 2 items passed, 1047 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS voghera_enc_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
  frozen: layer/V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad: 0 changes
  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
         nets_rerouted 4 (at most 4)
  equiv registers: 12946 of 12946 registers' next states proved equal to the synthesised netlist

Every other check passed as well (lock, design, size, bench, structure, placement,
crossings, coverage, grid, lvs, electrical, parasitics, corners, constrained, exceptions, sdc,
routing, macros, power, ir, gatesim). The equiv and rtl checks compare with ``scan_enable``
and ``test_mode`` at 0 and leave the scan outputs out, so the new scan links are judged by the
scan checks above and not by them. ``runs/signoff.csv`` takes the run's 15 figures; they
equal release 1.3's but for 2 more timed endpoints (53,000) and 2 um more wire; the cause of
the two endpoints was not traced.

Own checks
----------

``make checks-eco3`` with the run's SS and FF parasitics passed all ten checks: lane window,
cclk skew, SLVT share, utilization, decision latency, reset X, scan shift, the spare check
with both changes' connections, scan capture and the bench's property checkers. The spare
check, the scan checks and the property checks also passed their damaged copies
(``check-spares-eco3-bad-inputs``, ``check-scan-eco3-bad-inputs``,
``check-properties-eco3-bad-inputs``).

Hand-off views
--------------

``make handoff-eco3`` wrote the 18 views of release 1.4 into ``build/eco3/handoff`` with the
scripts that runs/handoff_models.rst describes, and every view check passed. The context check
against the whole run above, with the largest difference by port group (context less block
level, ps; the limit is 5 ps better in context, and 5 ps either way on the credit outputs):

========== ============= =============
Ports      SS            FF
========== ============= =============
tile lanes -0.3 to +0.3  -0.3 to +0.2
stream     -1.5 to +1.5  -0.9 to +0.4
AHB        -0.8 to +0.3  -0.5 to +0.2
credit     -0.4 to -0.2  -0.1
reset      -0.5 to -0.1  -0.3 to 0.0
test       -1.5 to +0.2  -0.5 to +0.3 (not judged)
========== ============= =============

::

  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff bad inputs: PASS, 9 of 9 damaged inputs failed their check
  PASS handoff lef: release 1.4's LEF equals release 1.2's byte for byte

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of its release run (runs/release_1_3.rst) and its own checks;
release 1.4's come from the run above and ``make checks-eco3`` on its parasitics. The context
figures of release 1.3 are those of its release run, with the views as they were then written;
its views rebuilt by the new scripts read 1.5 ps and 0.9 ps.

=================================== ============================== ==============================
Figure                              Release 1.3                    Release 1.4
=================================== ============================== ==============================
Setup / hold slack, all modes       +22.1 / +9.4 ps                +22.1 / +9.4 ps
Changed paths, least                +21.1 ps (FF hold, clock leaf) +23.3 ps (FF hold, new scan
                                                                   link)
cclk skew, SS / FF                  30.7 / 21.9 ps                 30.7 / 21.9 ps
cclk insertion, SS / FF             307.1 / 186.5 ps               307.1 / 186.5 ps
Lane window spread, worst           3.7 ps (SS)                    3.7 ps (SS)
SLVT share                          5.9%                           5.9%
Static IR drop, VDD / VSS           1.77% / 1.41%                  1.77% / 1.41%
Workload power, TT                  47.1 mW                        47.1 mW
Cells, synthesized / placed         42,330 / 51,097                42,330 / 51,097
Spare reach                         28.49 um, 32 of 33 groups      28.49 um, 32 of 33 groups
                                    whole                          whole
Nets rerouted (goal)                20 (20)                        4 (4)
Layers changed                      M1 to M4, V1 to V3             M1 to M4, V1 to V3, against
                                                                   1.3 and against 1.2
Chain lengths                       2,415, 2,415, 2,416, 2,483,    2,415, 2,415, 2,416, 2,484,
                                    2,416, 327, 327, 92            2,416, 327, 327, 92
Spare flops in a chain              0 of 66                        1 of 66 (LOSSLESS)
Mutants, sign-off check             29 of 30, 19 of 20;            29 of 30, 19 of 20;
                                    21 and 109 survive             21 and 109 survive
Mutants 21 and 109, own checkers    none                           both caught in all 12 runs
Context check, largest difference   SS 15.3 ps (AHB hold, worse);  SS 1.5 ps; FF 0.9 ps; no miss
                                    FF 7.9 ps (credit); miss       
                                    ``stream_data[60]`` 5.2 ps     
=================================== ============================== ==============================
