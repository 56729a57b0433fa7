Sign-off timing of the routed layout
====================================

The run was ``signoff run signoff/voghera_enc.toml --only slack,electrical,clocks`` on the first
routed GDS and DEF. It extracts the layout afresh and times both modes at SS, TT and FF, one
corner a session. It took 18 minutes. Electrical passed; two checks failed::

  FAIL  slack        42 of 45 items passed, 624 s
        fail removal/shift/SS: -0.044621 ns (at least 0), cclk_rst_n to u_rst_cclk.stage1_q$_DFF_PN0_/RESETN; 4 of 12 endpoints miss, by 0.1271 ns in all
        fail removal/shift/TT: -0.033645 ns (at least 0), cclk_rst_n to u_rst_cclk.stage1_q$_DFF_PN0_/RESETN; 4 of 12 endpoints miss, by 0.1079 ns in all
        fail removal/shift/FF: -0.025738 ns (at least 0), cclk_rst_n to u_rst_cclk.stage1_q$_DFF_PN0_/RESETN; 4 of 12 endpoints miss, by 0.08958 ns in all
  FAIL  clocks       26 of 28 items passed, 1092 s
        fail slew/func/TT: 91.581 ps (at most 60), u_tile_writer_0.even_pixel_q[19]$_DFFE_PP_/CLK; 13 of 12781 pins over
        fail slew/shift/TT: 91.581 ps (at most 60), u_tile_writer_0.even_pixel_q[19]$_DFFE_PP_/CLK; 13 of 12781 pins over

Setup met with 23.0 ps at SS and hold in the functional mode with 11.6 ps at FF.

Removal in shift
----------------

In the shift mode every port is timed from the mean clock arrival (298 ps at SS), and the
reset inputs keep their removal check there. ``cclk_rst_n`` and ``hclk_rst_n`` reach the two
flops of their own domain's reset synchronizer straight from the pin, while the clock reaches
those flops at the mean or a little later::

     0.2753 ^ cclk_rst_n (in)
     0.3278 ^ u_rst_cclk.stage1_q$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
     0.3148 ^ u_rst_cclk.stage1_q$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
    -0.0446   slack (VIOLATED)

The misses were 44.6 and 33.4 ps on ``u_rst_cclk`` and 24.6 ps on both flops of
``u_rst_hclk``. The functional mode bounds the same paths by the 0.9 ns ``set_max_delay``
and cuts their removal check, and they had 570 ps of room there.

Clock slew at the typical corner
--------------------------------

The 13 pins over the 60 ps limit are registers of the tile writer of lane 0 on one leaf of
tap 1. The clock-tree stage had connected the clock pins of tile buffers 0 and 1 to that same
leaf, 14 and 15 um from its driver, so the leaf carried two SRAM clock pins and about 30 um of
extra wire.

Fix
---

A scripted ECO stage (``5_3_eco``) edits the routed database and routes the edits
incrementally, with no marker left:

- Each SRAM gets its own copy of the buffer that drives its leaf, placed beside its clock pin
  and fed from the leaf buffer's input net, so it keeps the leaf's latency.
- Four BUFx2 cells go on ``cclk_rst_n`` ahead of ``u_rst_cclk`` and three on ``hclk_rst_n``
  ahead of ``u_rst_hclk``.

No constraint was changed. The flow's own figures on the extracted layout, before and after
the ECO:

================================== ============= =============
flow, extracted                    before        after
================================== ============= =============
cclk insertion, SS (ps)            284.9 to 336.3 284.9 to 311.4
cclk spread, SS / FF (ps)          51.4 / 27.5   26.5 / 22.6
SRAM clock, SS (ps)                306.2 to 340.9 297.6 to 312.9
setup WNS, SS (ps)                 +18.3         +3.7
hold WNS, FF (ps)                  +11.5         +4.1
================================== ============= =============

After the ECO the worst setup path is in the DCT column, and the worst hold is at the write
data of tile buffers 0 and 1, whose clock now comes up to 28 ps earlier. Both still meet.
The whole sign-off run on the layout after the ECO gave:

================================== ============= =============
Sign-off                           before        after
================================== ============= =============
shift hold and removal, SS (ps)    -44.6         +30.2
shift hold and removal, FF (ps)    -25.7         +2.6
clock slew at registers, TT (ps)   91.6          24.3
setup, func SS (ps)                +23.0         +10.8
hold, func FF (ps)                 +11.6         +2.6
================================== ============= =============

Both checks pass now. The hold slack at FF fell to 2.6 ps, on the write data of the tile
buffers, and is the smallest margin left in the design.
