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
with the layout tool's own coupling model, on the layouts and sign-off
extractions of release run release_05 (commit 43b2b82), in that run's
build folder::

   make crosstalk-gateway    XTALK_FROM=/var/cache/release_05-build
   make crosstalk-bank_slice XTALK_FROM=/var/cache/release_05-build

``tools/crosstalk.tcl`` (commit cf7f5fc) reads the finished layout, the
sign-off command's extraction of SS or FF, which holds the coupling
capacitances (1,296,168 of them at the top at SS), and the func mode's
constraints, and reads the worst slack three times: as given, under the
tool's sign-off aim with every factor neutral and no coupling, and with
its coupling model on (``-coupling 2``, which the tool describes as the
coupling that its own sign-off finds). The top of release run release_04,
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

3 What It Means
===============

- By this model, neither level meets setup or hold once neighbours
  switch: the top loses 374 ps of setup and 30 ps of hold, the slice 165
  and 51 ps. The estimate is one tool's model, with no noise analysis to
  compare it with, and it was not checked against any other.
- The top's area recovery doubled the setup loss (release_04: 190 ps;
  release_05: 374 ps), as DR-31 feared; the hold loss hardly moved.
- Release 1.0's layout was not timed here, since its build folder is not
  kept; neither was any mode but func.
- No change to the layout was made. Closing timing with coupling would
  mean repairing with the coupling model on from placement onwards, which
  the layout tool offers, at the cost of the cells and area that release
  1.1 recovered; that is open.
