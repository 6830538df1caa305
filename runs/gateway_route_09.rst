.. =====================================================================
.. gateway_route_09.rst
.. Top placed without the placer's routability pass
.. =====================================================================

===================================================
Run gateway_route_09: Placement Without Routability
===================================================

1 Run
=====

The top of run gateway_route_08 carried 888 slew and load repair cells
against 746 in release 1.0, most of them from the placement's repair
before the tree: 736 buffers in 450 nets against 413 in 236. The slice
views and the top's flow up to that repair were the same in both, except
for the slice's timing views, so the cause was sought in the placement
itself. Release 1.0's top was rebuilt from commit be136c0 in a separate
build folder, on the same machine and thread count, and the global
placements of both were compared at the same stage (``3_3_place_gp``),
with the placement's wire estimate and the constraints of the func mode.

- Release 1.0's placer timed its nets with a worst slack of -33 ps at its
  timing pass and stopped at iteration 838 with an overflow of 0.094 and
  376,343 um of wire (half-perimeter). 117 nets broke their slew or load
  limit.
- In run gateway_route_08 the slice's faster views gave +59 ps at the same
  pass. The routability pass then swelled the cells at iteration 830,
  read the routes as fuller than before (``GPL-9034``), took the swelling
  back and ran 270 more iterations to an overflow of 0.076, with 421,475
  um of wire (+12%). 354 nets broke their slew or load limit, 134 of
  them driven by scan flops of drive 1 over 160 um on average, and 63 by
  the port buffers.

The top's global route used 16.6% of its tracks in run gateway_route_08,
with a tightest spot at 105% of what detailed routing can fill. The
routability pass therefore served nothing here, and this run places the
top without it (``GPL_ROUTABILITY_DRIVEN = 0``, commit ddc4a66). The
slice is that of run bank_slice_route_02, unchanged.

The top was rebuilt by ``make gds-gateway views-gateway`` on four threads
(about 4 minutes from synthesis to GDS), and judged by the sign-off
command's slack and electrical groups (``--only slack,electrical``), by
``make flat-timing``, ``check-floorplan-gateway`` and ``vt-mix-gateway``.

.. image:: gateway_route_09.png
   :width: 600

2 Figures
=========

Counts are of cells in the final DEF by the names that each repair gives
(``hold``, ``rebuffer``, ``load_slew``, ``wire``, ``max_cap``, ``remap``).
Slack is in ps.

============================== ============ ============== ==============
Figure                         release 1.0  route_08       this run
============================== ============ ============== ==============
Wire after global placement    376,343 um   421,475 um     385,416 um
Nets over slew or load there   117          354            not counted
Placement repair buffers       413 (236)    736 (450)      342 (228)
Global route overflow, edges   not read     71             67
Global route wire              not read     525,057 um     501,194 um
Hold cells                     10,374       2,753          3,102
Setup repeaters                2,749        2,948          2,746
Slew and load repair           746          888            654
Remapped gates                 463          377            520
Flow's setup after the ECO     +33.7        +49.7          +29.2
Sign-off wire length           426,154 um   431,999 um     409,401 um
Sign-off setup (SS)            +39.4        +42.2          +38.7
Sign-off hold                  +12.0        +7.9           +6.2
Flat setup (func, SS)          +21.2        +34.5          +17.2
Flat hold (func, FF)           +10.3        +4.7           +4.7
============================== ============ ============== ==============

The flat timing of this run in every mode, from ``make flat-timing``::

   flat func slow: setup 17.2 ps, hold 16.4 ps
   flat func fast: setup 198.1 ps, hold 4.7 ps
   flat slices_off slow: setup 29.9 ps, hold 20.4 ps
   flat slices_off fast: setup 213.5 ps, hold 9.2 ps
   flat shift slow: setup 239.5 ps, hold 16.4 ps
   flat shift fast: setup 610.8 ps, hold 4.7 ps

The clamp check passed (farthest clamp 28.2 um from its slice pin, none
put back), all 8,940 top scan flops lay on a chain, and the SLVT share
stayed at 0.0%. The top's LEF and pin order came out byte-identical to
those of run gateway_route_08; its supply pin count rose from 121,611 to
121,630 cells.

3 What Failed or Was Not Checked
================================

- The ECO stage did not reach its setup margin of 48 ps: it found 200
  endpoints below it, resized 1,375 gates and inserted 68 buffers, and
  stopped at +29.2 ps in the flow's timer (``RSZ-0062``). The worst path
  runs from ``s_axi_wdata[3]`` through three hold delay cells (275 ps at
  SS) to ``u_axi_ingress.u_w.stage_data_q[3]``, whose clock comes 72 ps
  before that of the budgets' reference register, so setup and hold of
  that port cannot both be bought by repair. Sign-off read +38.7 ps.
- Flat setup fell from +34.5 to +17.2 ps, 2.2 ps above the 15 ps
  required: the reference register of flat timing moves with the tree,
  as in the trials of run gateway_route_08, and no step of the flow
  controls it.
- Hold cells rose by 349 over run gateway_route_08, still under a quarter
  of release 1.0's.
- The slice's 15 slew and load cells (1 in release 1.0) are not touched
  by this run: 13 come from the repair on the global route, which buffers
  nets that meet their slew limit too narrowly for what routing may add
  (``RSZ-9914``, 19 nets), against 1 such net in release 1.0. Six of the
  13 buffers feed scan inputs from flops of drive 1: scan links that are
  long where the chain order by the tree steps from one arrival bin to
  the next (run bank_slice_route_02). The other seven drive functional
  logic. No fix for these was tried.
