Runs
====

These are the runs of the flow that decided something, with one record each beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, after placement, with
ideal clocks, the scan flops and clock gates in, 5% OCV and the clock uncertainty. Paths
through the SRAMs rest on their typical-only view with a 10% derate, so those figures are
estimates.

From the clock tree on, the trees are built and propagated, WNS and TNS are setup at SS and
hold is read at FF, each the worst of the flow's two corners. Overflow is then that of global
routing and DRC the count of the router's markers, except in the whole sign-off run, where it
is that of the kit's deck (all in the power grid's via stacks). The sign-off rows give the
sign-off command's own figures. The rows of release 2.1 give the 1.25 GHz level's
slack, and the same layout's setup at 1.11 GHz is +122.3 ps.

The table gives the state after each run's fix, where it was recorded (n/a where it was not,
or where the run stopped before placement). Overflow is the global placer's final density
overflow, and the area is that of the standard cells after repair, taps left out.

======================= ======================= ======== ======== ========= ======== ==== =========
Run                     Stage reached           WNS (ps) TNS (ps) Hold (ps) Overflow DRC  Area (um2)
======================= ======================= ======== ======== ========= ======== ==== =========
`grid_stacks`_          floorplan               n/a      n/a      n/a       n/a      n/a  n/a
`shift_constraints`_    placement, shift mode   +2047    0        -6.0      0.099    n/a  7,796
`synthesis_margin`_     placement               +8.0     0        +14.4     n/a      n/a  n/a
`outline_aspect`_       placement               -8.5     -19.6    +21.4     n/a      n/a  n/a
`early_signoff`_        placement               -19.5    -44.3    +20.8     0.099    n/a  7,796
`flow_faults`_          placement (fails)       n/a      n/a      n/a       n/a      n/a  n/a
`placed`_               placement               -19.5    -44.3    +20.8     0.099    n/a  7,796
`clock_trees`_          clock tree              +20.9    0        +15.0     n/a      n/a  8,353
`routed`_               routed, extracted       +18.3    0        +11.5     0        0    8,440
`timing_signoff`_       sign-off, timing only   +23.0    0        -44.6     0        0    8,440
`signoff_full`_         sign-off, whole run     +10.8    0        +2.6      0        1110 8,442
`signoff_frozen`_       sign-off, whole run     +5.0     0        +4.4      0        1197 8,418
`grid_signoff`_         sign-off, grid checks   n/a      n/a      n/a       0        n/a  n/a
`signoff_grid`_         sign-off, whole run     +9.7     0        +2.6      0        0    8,412
`signoff_final`_        sign-off, whole, PASS   +28.5    0        +4.0      0        0    8,437
`mutant_survivors`_     sign-off, function      n/a      n/a      n/a       n/a      n/a  n/a
`clock_structure`_      sign-off, whole, PASS   +22.2    0        +9.4      0        0    8,458
`drc_draws`_            sign-off, drc, 3 draws  n/a      n/a      n/a       n/a      0    n/a
`handoff`_              hand-off checks         n/a      n/a      n/a       n/a      n/a  n/a
`release`_              release, whole, PASS    +22.2    0        +9.4      0        0    8,458
`eco1`_                 ECO, sign-off, whole    +22.2    0        +9.4      0        0    8,514
`release_1_1`_          release 1.1, whole PASS +22.2    0        +9.4      0        0    8,514
`spares`_               spares, whole, PASS     +22.1    0        +9.4      0        0    8,590
`release_1_2`_          release 1.2, whole PASS +22.1    0        +9.4      0        0    8,590
`eco2`_                 change, whole, PASS     +22.1    0        +9.4      0        0    8,590
`release_1_3`_          release 1.3, whole PASS +22.1    0        +9.4      0        0    8,590
`eco3`_                 change, whole, PASS     +22.1    0        +9.4      0        0    8,590
`release_1_4`_          release 1.4, whole PASS +22.1    0        +9.4      0        0    8,590
`power`_                base and 2.0, whole     +24.1    0        +11.7     0        0    8,498
`release_2_0`_          release 2.0, whole PASS +24.1    0        +11.7     0        0    8,498
`speed`_                2.1, both levels, PASS  +26.8    0        +7.7      0        0    8,712
`release_2_1`_          release 2.1, whole PASS +26.8    0        +7.7      0        0    8,712
`release_2_2`_          release 2.2, whole PASS +30.4    0        +10.1     0        0    8,712
`release_2_3`_          release 2.3, whole PASS +28.0    0        +9.0      0        0    8,717
`release_2_4`_          release 2.4, whole PASS +28.0    0        +9.0      0        0    8,717
======================= ======================= ======== ======== ========= ======== ==== =========

.. _grid_stacks: grid_stacks.rst
.. _speed: speed.rst
.. _release_2_1: release_2_1.rst
.. _release_2_2: release_2_2.rst
.. _release_2_3: release_2_3.rst
.. _release_2_4: release_2_4.rst
.. _shift_constraints: shift_constraints.rst
.. _synthesis_margin: synthesis_margin.rst
.. _outline_aspect: outline_aspect.rst
.. _early_signoff: early_signoff.rst
.. _flow_faults: flow_faults.rst
.. _placed: placed.rst
.. _clock_trees: clock_trees.rst
.. _routed: routed.rst
.. _timing_signoff: timing_signoff.rst
.. _signoff_full: signoff_full.rst
.. _signoff_frozen: signoff_frozen.rst
.. _grid_signoff: grid_signoff.rst
.. _signoff_grid: signoff_grid.rst
.. _signoff_final: signoff_final.rst
.. _mutant_survivors: mutant_survivors.rst
.. _clock_structure: clock_structure.rst
.. _drc_draws: drc_draws.rst
.. _handoff: handoff.rst
.. _release: release.rst
.. _eco1: eco1.rst
.. _release_1_1: release_1_1.rst
.. _spares: spares.rst
.. _release_1_2: release_1_2.rst
.. _eco2: eco2.rst
.. _release_1_3: release_1_3.rst
.. _eco3: eco3.rst
.. _release_1_4: release_1_4.rst
.. _power: power.rst
.. _release_2_0: release_2_0.rst

The RTL was still being edited during these runs, so the synthesized netlist differs a little
from row to row (41,500 to 42,100 cells). ``voghera_enc_layout.png`` (macros, placed cells and
the cclk trunk, with the power grid and signal wiring hidden) is written by ``make picture``
from the final DEF of release 2.3, which release 2.4's equals byte for byte.
``voghera_enc_routed.png`` (all signal and clock wiring, release 1.0),
``voghera_enc_spares.png`` (the spare groups of release 1.2), ``voghera_enc_eco2.png`` (the 20
nets of release 1.3's change) and ``voghera_enc_eco3.png`` (the 4 nets of release 1.4's) were
written from those releases' final DEFs, at the commits that built them.
