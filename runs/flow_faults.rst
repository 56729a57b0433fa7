Faults that stop the flow
=========================

The flow through placement must stop on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply, and the floorplan check must fail on a
layout that breaks its targets. One fault of each kind was planted in a copy of the inputs,
and the placement stage (``flow/detail_place.tcl``) or the check ran on it. None of these
copies is kept.

=============================== ============================================= ======= ============================================================
Fault                           Planted by                                    Exit    Stopped with
=============================== ============================================= ======= ============================================================
unconstrained endpoint          stream outputs without output delays          1       ``constraints: check_setup found gaps``
constraint that matches nothing bound on ``u_lane_rx_2.u_write_sync``         1       ``constraints: 1 object patterns ... match nothing``
illegal macro                   tile buffer 1 moved onto tile buffer 0        1       ``macros: u_tile_buffer_0.u_macro overlaps u_tile_buffer_1``
unconnected supply              M4 to M5 vias of the Huffman table removed    1       ``[ERROR PSM-0069] Check connectivity failed on VDD``
=============================== ============================================= ======= ============================================================

The macro check runs at the start of global and detailed placement, ahead of the detailed
placer, which would otherwise stop first with a less useful message (DPL-0033).

For the floorplan check the placed DEF was edited: tile buffer 0 turned from MY (``FN``) to
R0 (``N``), and the ``cclk`` pin moved from x = 160.9 um to 40.0 um::

  FAIL macros                 u_tile_buffer_0.u_macro is R0, planned MY
  FAIL pins                   cclk is out of order; cclk is 120.9 um from the middle of the south edge
  floorplan check: FAIL, 2 of 8 items

It exits 1, and ``make floorplan-check`` fails with it. A missing DEF or a crash fails too,
since the target passes only on the check's last line and a zero exit.
