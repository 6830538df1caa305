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
``OWN_CHECKS``). The steps were the following.

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        19:05 to 19:10    both levels to GDS and views
Slice, bank_slice_signoff_05  19:10 to 19:42    SIGNOFF PASS, 28 passed
Top, gateway_signoff_03       19:42 to 23:06    SIGNOFF FAIL, 30 passed,
                                                record failed
Hand-off                      23:06 to 23:07    views and manifest written
Own checks                    23:07 to 23:12    15 of 17 passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 28 passed; not applicable: lock, frozen, antenna, levels, goals, faults
   SIGNOFF FAIL gateway (not signed off): 30 passed; failed: record; not applicable: lock, frozen, antenna

The top's only failed check is ``record`` (run gateway_signoff_03). The
manifest of the hand-off (``views/MANIFEST.txt``) names commit 5e7195c and
lists 45 files: GDS, DEF, LEF, Liberty at three corners, final and
power-aware netlists, sign-off's SPEF at three corners, the SDC by mode,
the UPF, and the pin order, grid, bump, supply and drop reports of both
levels.

2 Own Checks
============

The whole run took 4 hours 7 minutes and ended with make's error, because
two of the 17 own checks failed. The other 15 passed: reset-x-rtl,
power-x-rtl, scan-mode-rtl, reset-x-netlist at both levels, scan-shift at
both levels (3,564 scan flops on 4 chains in the slice, 37,452 on 40 chains
in the top with its slices), power-x-netlist (8,940 top flops and eight
slices' clamps, both power cases), vt-mix at both levels (no SLVT),
check-floorplan at both levels, check-faults, sim-faults and
flat-timing-fault.

* ``flat-timing`` failed in func at SS, -1.6 ps on ``s_axi_rdata``, as run
  gateway_route_07 had found on this layout. Commit 47d6774 mends it.
* ``model`` failed on one of its own bad variants. The variant
  ``msg_wrong_stale_report`` of the message model was rejected, as it must
  be, but with another violation than the one the case expects ("epoch
  reused while a slice still counts core writes in it" in place of
  "fence_ack while a write accepted before the fence"). Every model of the
  design passed. Run again in the working copy at the same commit, the case
  reached the expected violation (91 states), so which violation the
  multi-threaded search meets first varies. The case is listed in
  ``signoff/pending``.
