.. =====================================================================
.. release_01.rst
.. The release run of commit 5e7195c
.. =====================================================================

===============================
Run release_01: Release Run
===============================

1 Run
=====

The release run is ``make release`` from a fresh clone of commit 5e7195c
into an empty build folder, on this machine, started at 19:05. It rebuilds
both levels from their RTL to GDS, runs the sign-off command with
``--release`` on the slice and then on the top, writes the hand-off views
(``make handoff``) and runs every check of the project's own (the Makefile's
``OWN_CHECKS``). The steps so far were the following.

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        19:05 to 19:10    both levels to GDS and views
Slice, bank_slice_signoff_05  19:10 to 19:42    SIGNOFF PASS, 28 passed
Top, gateway_signoff_03       from 19:42        23 passed, 3 not applicable,
                                                8 not ended at 22:40
Hand-off and own checks       after the top     not reached at 22:40
============================= ================= ==============================

The slice's verdict line was the following.

::

   SIGNOFF PASS bank_slice: 28 passed; not applicable: lock, frozen, antenna, levels, goals, faults

2 Not Ended
===========

When these records were written, the top's run was in the constraint audit
of shift mode at the slow corner, which had run 70 minutes on one thread,
and its checks clocks, sdc, constrained, exceptions, faults, levels, goals
and record had not ended. The hand-off and the own checks follow the top's
run. Run gateway_route_07 shows that the own check ``flat-timing`` fails
on this commit's layout (-1.6 ps in func at SS), which commit 47d6774
mends.
