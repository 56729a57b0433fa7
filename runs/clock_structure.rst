Clock and reset structure before routing, and hold margin at the SRAMs
======================================================================

Until commit b3e994b the routed ECO stage added two kinds of buffers after routing (record
``timing_signoff``): a clock buffer of its own beside each SRAM clock pin, because an SRAM pin
on a register leaf had slowed the clock edge at the typical corner past 60 ps, and delay
buffers on ``cclk_rst_n`` and ``hclk_rst_n`` for removal in shift. Both are clock and reset
structure, which routing and repair should see, and the ECO left the smallest hold margin of
the design at the tile buffers' write data (+4.0 ps at FF in the last whole run).

Changes
-------

- The clock-tree stage now gives each SRAM clock pin a BUFx12f beside it, fed from a tree net
  near the pin. The feed is chosen against the SRAM's data partners (the registers that
  launch into its inputs and capture its read data): among the six nearest register leaves,
  at the leaf's level or one above, the net whose arrival plus the buffer's own stage is
  nearest the partners' mean arrival at SS. The choice is made twice, since a move changes
  the wire to the buffer.
- The same stage puts four BUFx2 on ``cclk_rst_n`` and three on ``hclk_rst_n`` ahead of their
  synchronizers, before repair.
- Hold repair, in the clock-tree and global-route stages, aims 15 ps further at the SRAM
  inputs, as extra hold uncertainty on the SRAM clock pins while it runs. The margin is
  derived in the plan (Voghera-ENC specification, Memories).
- The ECO stage extracts the routed wires and repairs only what still misses. On this layout
  nothing did::

    eco: routed setup 16.3 ps, hold 12.9 ps
    eco: nothing misses, the routed database is passed on unchanged

The clock-tree stage's log shows the plan and what it then measured, at SS on the placement
estimate:

============== ======================= ===================== =====================
SRAM           partners, mean (ps)     planned (ps)          measured (ps)
============== ======================= ===================== =====================
tile buffer 0  309.6 (116 registers)   314.4                 314.0
tile buffer 1  309.6 (116)             314.6                 319.2
tile buffer 2  308.5 (116)             301.2                 301.0
tile buffer 3  308.5 (116)             316.8                 318.0
quant table    300.1 (64)              294.2                 294.8
huffman table  302.8 (95)              317.9                 319.0
staging 0      309.9 (278)             315.7                 317.1
staging 1      310.0 (278)             315.9                 316.4
============== ======================= ===================== =====================

The Huffman table stays 16 ps late, because no nearby net arrives earlier by less than a
whole tree level. A first try that copied the nearest leaf's driver without the plan put
the SRAMs 15 to 27 ps after their partners, since the 25 fF clock pin loads the copy more than
a leaf's registers load theirs.

Results
-------

Layout of the working tree at commit ab24f38 (the same flow scripts), rebuilt from the
floorplan with ``make gds THREADS=8``; whole sign-off run ``signoff run
signoff/voghera_enc.toml -j 6`` (SIGNOFF PASS, 29 passed). Before is the whole run of
``signoff_final`` on the layout of 86579f2. The SRAM hold figures come from a timing session
of the project's own on each final database with that run's extracted SPEF at each corner, and the
cclk figures from ``make checks`` with the same parasitics (after: the clean rebuild of
2f9f9d8, whose layout is the same).

==================================== ================= =================
Figure                               before            after
==================================== ================= =================
hold at SRAM inputs, FF              +4.75 ps          +30.5 ps
hold elsewhere, FF (func)            +12.2 ps          +12.8 ps
hold, worst of every mode and corner +4.0 ps           +9.4 ps
shift removal, SS / TT / FF          +35.2 / +17.8 /   +35.6 / +18.1 /
                                     +9.2 ps           +9.4 ps
clock slew at registers, TT          23.6 ps           23.7 ps
cclk skew, SS / FF (own check)       34.5 / 21.8 ps    30.7 / 22.0 ps
cclk insertion, SS / FF (own check)  311.2 / 186.2 ps  307.0 / 186.5 ps
setup, func SS                       +28.5 ps          +22.2 ps
cclk port-register skew, SS          9.5 ps            9.3 ps
cell area                            8,436 um2         8,458 um2
==================================== ================= =================

The worst SRAM input was ``u_tile_buffer_0.u_macro/wd_in[21]`` before and is
``wd_in[17]`` of the same buffer now. The worst hold of the design is now the shift removal
at ``u_rst_hclk`` at FF, and the worst functional hold the scan input of a zig-zag buffer
register, both away from the SRAMs. Setup lost 6 ps on a colour-converter path that the
change does not touch, which is the repair's spread from run to run. Hold repair added about
20 um2 of cells.

Not checked: the SRAM hold time at FF is not known better than the typical-only view gives,
so the margin covers an estimate.
