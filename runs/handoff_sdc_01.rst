.. =====================================================================
.. handoff_sdc_01.rst
.. Self-contained hand-off SDCs checked on release 1.0
.. =====================================================================

===============================================
Run handoff_sdc_01: Self-contained Hand-off SDC
===============================================

1 Run
=====

Release 1.0's hand-off SDCs source the sign-off command's budget helper at
its installed path, so they cannot be read without it. The helper takes the
register whose clock arrival is nearest the mean and passes its clock pin
as ``-reference_pin``. This run, at commit e11847f, writes the hand-off
SDCs without the helper and checks them on release 1.0's netlists, views
and SPEF, which were copied from release run release_02 with the sign-off
runs bank_slice_signoff_06 and gateway_signoff_04 that it made::

   make handoff-sdc
   make check-handoff-sdc
   make check-handoff-sdc-fault

2 Reference pins
================

The sign-off runs time each mode and corner in a session of their own
(``timing/MODE/CORNER``), with only that corner's libraries loaded, so the
helper takes a register at each corner. The constraints as the runs applied
them show the same pin in every mode and a different one at each corner,
for example for ``clk`` of the top::

   SS  u_axi_ingress.u_w.stage_data_q[577]$_DFF_P_/CLK
   TT  u_response_ingress.entry_q[1039]$_DFFE_PP_/CLK
   FF  u_ordering.ready_tag_q[64]$_DFFE_PP_/CLK

One SDC for each mode could not give what sign-off timed at every corner,
so ``make handoff`` now writes one for each level, mode and corner (18
files). Each names the pin of its corner. With the FF pin in the top's
``func`` file at SS the port slacks moved by up to 0.30 ps in setup and
0.45 ps in hold, although the arrivals of the two registers at SS, midway
between early and late, lie 0.08 ps apart. That is inside the check's
0.5 ps on this layout only, and another layout can place the pins of two
corners farther apart.

3 Liberty
=========

The first check read the kit's sequential libraries and failed in
``shift`` at both levels. The sign-off runs read their own copy of those
libraries, in which the clock gates' CLK to GCLK arcs have no ``when``
condition. With the kit's files the timer found 3,268 unconstrained
endpoints in the slice's ``shift`` and 1,089 in the top's, against none
and one with the run's copy, and the slice's worst hold in ``shift`` at SS
read -0.70 ps against the run's +5.57 ps. The two SDCs then disagreed on
275 of the slice's 570 ports in ``shift`` at SS, and the slice's hand-off
SDC left 3,777 endpoints unconstrained. The check now reads a library from
the run's copy wherever the run holds one, and the integration notes tell
integrators to remove that condition.

4 Result
========

Every port agreed to within 0.001 ps at all 18 levels, modes and corners,
with the same unconstrained endpoints on both sides, and no message from
the timer while it read the hand-off SDCs::

   PASS hand-off SDC: 18 modes and corners, every port within 0.5 ps

The worst slack of each level equals that of its sign-off run to within
0.01 ps (for example +39.40 ps setup and +32.67 ps hold for the top in
``func`` at SS, and +11.98 ps hold at FF). The full table is in the
integration notes, section 3.4. The check took 11 minutes for 36 sessions,
four at a time with four threads each, beside other runs on the machine.

The fault case drops the setup budget of ``fence_ack`` from the top's
``func`` file at SS. The worst slack and the unconstrained endpoints did
not move, and the check failed on the port, as the following lines show::

   gateway    func       SS       4368    39.40    48.24      inf    0.000        52 / 52      39.40 / 39.40      32.67 / 32.67
   FAIL gateway func SS: port fence_ack setup slack 192.463989 ps against inf ps

A hand-off SDC with a line that matches no port failed on the timer's
warning, and one with an unknown command failed with no result.

5 Not checked
=============

The check reads the hand-off files with OpenROAD's timer only. The SDCs use
Tcl variables, ``if`` and ``{*}``, which any Tcl-based timer reads, and were
not read by another tool. The manifest of this run's hand-off folder was
not written, because the folder holds only the netlists, views, SPEF and
SDCs that the check needs.
