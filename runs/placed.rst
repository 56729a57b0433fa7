Placed design
=============

This is the state of the flow through placement on the current RTL (``make ci-flow``, four
threads).

Outline
-------

Synthesis gives 41,842 cells (12,807 registers) and 6,644 um2 of standard cells, SLVT 1.9%.
With the eight SRAMs (3,639 um2 of LEF area) at 52% utilization on a 5:1 strip, the core is
317.52 x 62.64 um and the die 321.84 x 66.96 um (a 2.16 um margin for the pins). The strip
is 29 outline steps of 2.16 um high, which keeps every macro's M4 pins on track.

After the scan swap (12,753 flops), the port buffers (215) and repair (55 buffers, 33 sizes),
the cells take 7,796 um2 and the core is 58.1% full, taps and macros included.

Stages
------

=================== ====== ===================================================
Stage               time   writes
=================== ====== ===================================================
1_synth             12 s   ``1_synth.v``
2_1_floorplan       3 s    ``2_1_floorplan.odb`` and ``.def``
2_2_scan            2 s    ``2_2_scan.odb`` and ``.def``
3_1_global_place    16 s   ``3_1_global_place.odb`` and ``.def``, the chain list
3_2_detail_place    7 s    ``3_2_detail_place.odb``, ``.def`` and ``.v``
3_3_shift_mode      3 s    shift-mode reports
floorplan check     24 s   ``logs/floorplan_check.log``
=================== ====== ===================================================

Timing
------

================================ ========== ========== ==========
Mode, check                      WNS (ps)   TNS (ps)   failing
================================ ========== ========== ==========
func, setup                      -19.5      -44.3      4
func, hold                       +20.8      0          0
shift, setup                     +2046.7    0          0
shift, hold                      -6.0       -11.9      2
================================ ========== ========== ==========

The worst paths by group in the functional mode::

  cclk         u_image_coder.u_dct_row.g_two_lanes.even_product[0][20]   -19.5 ps
  tclk0        u_lane_rx_0.capture_fall_q[15]                            +65.9 ps
  tclk1        u_lane_rx_1.capture_fall_q[11]                            +65.8 ps
  path delay   u_reg_file.read_data_q[31] (bridge read data)             +302.9 ps of 900
  asynchronous u_rst_lane1_cclk.stage2_q/RESETN (lane reset into cclk)   +570.5 ps of 900
  hclk         u_ahb_slave.error_q                                        +845.1 ps

All four failing setup ends are in the DCT row's multipliers and sums. The miss is within
the 45 ps (5% of the period) that clock tree and repair are expected to recover.

Scan
----

Chains 0 to 4 hold 2,401 or 2,402 cclk flops each, chain 5 and 6 hold 327 flops of their lane
(the 18 falling-edge capture flops first), and chain 7 holds 92 hclk flops. The 36
synchronizer and 18 reset-synchronizer flops stay plain and off the chains.

Not checked
-----------

Clock tree, routing, parasitics, the fast corner, IR drop and DRC have not been run. Timing
through the SRAMs rests on their typical view with a 10% derate.
