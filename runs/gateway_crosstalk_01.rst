.. =====================================================================
.. gateway_crosstalk_01.rst
.. Crosstalk estimate of release 1.1's layouts
.. =====================================================================

============================================
Run gateway_crosstalk_01: Crosstalk Estimate
============================================

1 Run
=====

The sign-off command times each level on its extraction without the
delay that switching neighbours add, and review finding DR-31 left that
delay unanalysed after the top's ECO area recovery slowed many edges
(the router's timer warned of 17,980 pins among the slices with edges
over 71.5 ps, against 8,748 before the recovery). This run estimates it
with the layout tool's own coupling model and with the static bound of
the open timer, on the layouts and sign-off extractions of release run
release_05 (commit 43b2b82), in that run's build folder, and tries one
layout with the coupling model on::

   make crosstalk-gateway    XTALK_FROM=/var/cache/release_05-build
   make crosstalk-bank_slice XTALK_FROM=/var/cache/release_05-build

``tools/crosstalk.tcl`` (commit cf7f5fc) reads the finished layout, the
sign-off command's extraction of SS or FF, which holds the coupling
capacitances (1,296,168 of them at the top at SS), and the func mode's
constraints, and reads the worst slack three times: as given, under the
tool's sign-off aim with every factor neutral and no coupling, and with
its coupling model on at the strength that the tool describes as the
coupling its own sign-off finds. Excerpts of the logs are in
``tools/logs/gateway_crosstalk_01.txt``. The top of release run release_04,
before the ECO's area recovery, was timed the same way by the same script
from its own build folder.

2 Figures
=========

Worst slack in ps, setup at SS and hold at FF, func mode.

=================================== ========== ========== ========== ==========
Layout                              As given   Aim, quiet Coupled    Coupling
=================================== ========== ========== ========== ==========
Top, release_05, setup              +36.7      +36.7      -337.1     -373.8
Top, release_05, hold               +6.9       +6.9       -22.8      -29.7
Slice, release_05, setup            +22.6      +22.6      -142.7     -165.3
Slice, release_05, hold             +5.3       +5.3       -46.0      -51.3
Top, release_04, setup              +21.2      +21.2      -168.9     -190.1
Top, release_04, hold               +6.3       +6.3       -21.6      -27.9
=================================== ========== ========== ========== ==========

The first two columns agree everywhere, so the aim changed nothing but
coupling. The first column is this timer's reading, not sign-off's: the
budgets count from the register at the mean clock arrival that this
timer finds, and the slice's worst setup is an output port here
(``gw_credit[2]``, +22.6 ps), where sign-off read +43.3 ps on an input.
Hold agrees with sign-off within 0.2 ps at both levels.

The worst coupled path of the top runs from
``u_distributor.credits[37]`` to ``u_ordering.slot_need_q[50]``: its
stages on nets of about 32 fF grow most, ``remap8260`` (AND2x4) from 60.2
to 213.1 ps, ``rebuffer8860`` (BUFx3) from 53.8 to 144.7 ps, with the edge
at ``remap8260`` from 103.0 to 137.9 ps.

3 Static Bound
==============

The layout tool's figures were set against the classic static bound, by
the open timer that the sign-off command uses, on the same databases and
extractions (``scripts/timing/coupling_bound.tcl``)::

   make coupling-bound-gateway    XTALK_FROM=/var/cache/release_05-build
   make coupling-bound-bank_slice XTALK_FROM=/var/cache/release_05-build

Each coupling capacitance is grounded at twice its value for setup (at
SS; the SPEF's coupling values are doubled by the target, since the
timer's reduction factor takes no value over 1) and at none for hold (at
FF): every neighbour switches against or with each victim at its worst
moment, with no timing windows. The factor applies to every net, the
clock nets too, so launch and capture clocks move together and the skew
that coupling can give a clock pair is not bounded by it.

=================================== ========== ========== ==========
Layout                              As given   Bound      Coupling
=================================== ========== ========== ==========
Top, release_05, setup              +38.4      -128.0     -166.4
Top, release_05, hold               +6.7       -14.4      -21.1
Slice, release_05, setup            +43.3      -28.1      -71.4
Slice, release_05, hold             +5.3       -9.8       -15.1
=================================== ========== ========== ==========

The first column equals sign-off's slack exactly at both levels. The
worst ends under the bound are those under the layout tool's model for
setup (``u_ordering.slot_need_q[50]`` on the top), and input port paths for
hold (``u_axi_ingress.u_aw.stage_data_q[7]`` on the top, core port 0's
``g_entry[1].data_q[18]`` in the slice). The
layout tool's model costs more than this bound, at the top over twice as
much setup, so it is taken as an over-estimate; a timer with timing
windows would cost less than the bound. Both agree that setup and hold
at both levels have too little margin for coupling at its worst.

4 Layout With the Coupling Model
================================

One trial layout was built with the layout tool's coupling model on from
the floorplan (the sign-off aim of ``tools/crosstalk.tcl``, coupling on,
set in each level's floorplan hook; the aim stays in the database for the
later stages), in a build folder of its own from commit c4ea029:

============================== ================== ==================
Figure                         Slice              Top
============================== ================== ==================
Placed cells (release_05)      12,863 (11,138)    47,800 (40,659)
Hold cells                     1,861 (683)        9,741 (3,102)
Setup repeaters                1,271 (907)        3,260 (2,758)
Slew and load repair           250 (15)           507 (654)
Coupled setup / hold, routed   -116.1 / -4.1      -124.1 / +0.9
============================== ================== ==================

The repairs could not close timing under the model, at 12% and 18% more
cells, and the trial did not go into the flow.

5 What It Means
===============

- By the layout tool's model, neither level meets setup or hold once
  neighbours switch: the top loses 374 ps of setup and 30 ps of hold, the
  slice 165 and 51 ps. By the static bound the losses are 166 and 21 ps
  at the top and 71 and 15 ps in the slice. No analysis with timing
  windows was run; the true figure lies below the bound.
- The top's area recovery doubled the setup loss by the layout tool's
  model (release_04: 190 ps; release_05: 374 ps), as DR-31 feared; the
  hold loss hardly moved.
- Release 1.0's layout was not timed here, since its build folder is not
  kept; neither was any mode but func.
- The hold bound at the top is met by a second round of the top's ECO
  (run gateway_route_12, +0.8 ps), which the ports' setup room allowed.
- Repairing with the coupling model on did not close it and cost 12 to
  18% more cells. To meet the bound, hold would need 15 ps more slack
  in the slice and 21 ps more at the top than sign-off reads now (+5.3
  and +6.7 ps), and setup 72 and 167 ps more.
