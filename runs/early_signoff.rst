Early sign-off on the placed design
===================================

``make early`` runs the sign-off command's early checks on the placed DEF: the lock, the
taps, and the constraints of both modes at every corner with ideal clocks.

First run
---------

All five checks passed, with one note::

  PASS  exceptions   3 of 3 items passed, 314 s
        note: not proved here, and so in need of the project's proof or assertion: the
        multicycle paths, or false paths inside one clock, at constraints/func.sdc:84

Line 84 cut the hold check into every synchronizer's first stage. Those stages also take the
synchronous reset of their own domain, so the cut reached a path inside one clock, which
must keep its ordinary check.

Fix
---

The crossings are bounded by clock pair alone, which covers every synchronizer input and
the data that the synchronized signals qualify, and leaves paths inside a domain untouched.
There are 14 synchronizer first stages in the netlist (``u_write_sync`` and ``u_drop_sync``
in each lane, ``u_request_sync_2ff`` and ``u_acknowledge_sync_2ff`` in the bridge).

=================================== ============== ==============
                                    first          after fix
=================================== ============== ==============
exceptions check                    3 of 3, note   3 of 3
constrained check                   19 of 19       19 of 19
sdc check                           25 of 25       25 of 25
exceptions in the constraints       23             21
endpoints under an exception        925            909
run time                            5.3 min        5.9 min
=================================== ============== ==============

Not checked
-----------

An early run judges no slack, latency or reference pin; those wait for the clock tree.
