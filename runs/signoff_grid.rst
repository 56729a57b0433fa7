Whole sign-off run with the new power grid
==========================================

After the grid change of ``runs/grid_signoff.rst`` (M7 straps, per-layer cut pitches, a
dense M5 mesh over the SRAMs) the layout was rebuilt from the floorplan with ``make gds
THREADS=8`` at commit 0853ecf (RTL frozen at c1d20e5), followed by ``signoff run
signoff/voghera_enc.toml -j 6 --record --out build/signoff/full`` (35 minutes).

Both earlier failures are gone. The run still ends ``SIGNOFF FAIL``, but only because the
pending rows for them had nothing left to cover::

  FAIL  ir           2 of 4 items passed, 1707 s
        fail pending/drop/VDD: nothing fails under the pending row voghera_enc:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row voghera_enc:ir:drop/VSS: remove the row
  FAIL  drc          3 of 6 items passed, 1898 s
        fail pending/rule/M6.W.2: nothing fails under the pending row voghera_enc:drc:rule/M6.W.2: remove the row
        ...
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
  SIGNOFF FAIL voghera_enc (not signed off): 26 passed; failed: ir, drc

The rows are removed, and signoff/pending is empty.

================================== ====================== ======================
Figure                             old grid               new grid
================================== ====================== ======================
IR drop VDD                        2.79%                  1.78% (12.4 mV, at the quantization table)
IR drop VSS                        2.61%                  1.41% (9.9 mV, at tile buffer 2)
DRC markers in judged rules        1,197                  0
setup slack, worst                 +5.0 ps                +9.7 ps
hold slack, worst                  +4.4 ps                +2.6 ps
router markers, overflow           0, 0                   0, 0
cell area                          8,418 um2              8,412 um2
power                              46.7 mW                46.7 mW
================================== ====================== ======================

All other checks passed as before, mutants with the same four survivors. The DRC deck ran on
47 of the die's 231 windows, the sign-off command's own draw; the other windows were not
checked in this run.
