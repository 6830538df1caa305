.. =====================================================================
.. runs.rst
.. Table of the layout runs
.. =====================================================================

=========================
Scratchpad Gateway: Runs
=========================

1 Runs
======

Each run that decided something has a record of its own in this folder,
named as in the first column. The following table gives the stage that each
run reached and its figures. Setup is timed at the slow corner and hold at
the fast corner, both in ps; the area counts cells, taps and macros in um2.

====================== ========= ======= ===== ====== ========= ===== ======
Run                    Stage     WNS     TNS   Hold   Overflow  DRC   Area
====================== ========= ======= ===== ====== ========= ===== ======
bank_slice_place_01    placed    +36.1   0     +7.6   0         -     4,831
bank_slice_route_01    routed    +6.3    0     +10.3  0         0     5,143
====================== ========= ======= ===== ====== ========= ===== ======

Before the clock tree is built, setup and hold are timed with ideal clocks,
and the overflow is that of a trial global route of the placed design. A
routed run is timed on its extraction, and its DRC count is the router's.
A run that has not been routed has no DRC count.

Runs of the supply grid alone are recorded apart, since they have no
timing. The following table lists them, with the worst static drop of each
rail at the estimated peak workload.

========================== ========== ======== ======== ========
Run                        Stage      VDD      VDD_SW   VSS
========================== ========== ======== ======== ========
gateway_ir_floorplan_01    floorplan  0.51%    1.96%    1.58%
========================== ========== ======== ======== ========
