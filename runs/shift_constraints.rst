Shift-mode constraints
======================

In scan shift every clock port runs at 10 ns and every port has a 2.5 ns input and output
delay. The first shift constraints kept the functional crossing bounds, a ``set_max_delay
900`` between each pair of clocks.

Cause
-----

The reset inputs reach reset synchronizers in other domains (``tclk1_rst_n`` also resets the
lane's logic in cclk). With a 2.5 ns input delay on the port and a 0.9 ns bound from its
clock into cclk, every such path failed::

  Startpoint: tclk1_rst_n (input port clocked by tclk1)
  Endpoint: u_rst_lane1_cclk.stage2_q$_DFF_PN0_ (recovery check against rising-edge clock cclk)
                              -1929.5   slack (VIOLATED)

Fix
---

The tester times every clock from the same edge, so in shift the paths between domains are
checked for setup at the shift period, with no ``set_max_delay``. Their hold is cut, because
every scan flop takes its scan input in shift and the clock trees are balanced only within
their own domain. The functional mode keeps its bounds.

Both were read on the same placed design:

========================= ============ ============
Shift mode                bounded      synchronous
========================= ============ ============
setup WNS                 -1929.5 ps   +2046.7 ps
setup TNS                 -10925.8 ps  0
hold WNS                  -6.0 ps      -6.0 ps
========================= ============ ============

The hold miss is at a reset synchronizer, with ideal clocks, and is left to hold repair after
the clock tree.
