.. =====================================================================
.. gateway_route_01.rst
.. Top through clock tree, routing, ECO and GDS
.. =====================================================================

================================================================
Run gateway_route_01: Clock Tree, Routing, ECO and GDS of the Top
================================================================

1 Run
=====

The placement of run gateway_place_02 was taken through the clock tree,
global and detailed routing, the ECO stage, finishing and the GDS merge
with the flow of commit b81aba4, by ``make gds-gateway`` on four threads,
and reported by ``make report-cts-gateway report-grt-gateway
report-final-gateway image-final-gateway``. The netlist is that of run
gateway_place_01 (the top RTL of commit 7cf6554), and the slices are the
views and GDS of run bank_slice_route_01. Setup is timed at the slow corner
and hold at the slow and fast corners, with 5% OCV, 30 ps of setup and 8 ps
of hold uncertainty. The routed top was then checked by ``signoff run
signoff/gateway.toml --only slack,electrical -j 4 --out
build/signoff-only/gateway``, with the ``[files]`` paths as they stand. From
the placed database to the merged GDS took about three minutes.

.. image:: gateway_route_01.png
   :width: 600

2 Clock Tree
============

Each slice's clock passes the clock gate of its lane in the north strip, and
its registers sit behind the slice's own tree, 240 to 298 ps at the slow
corner and 130 to 168 ps at the fast corner by the clock tree path tables of
its timing views. The tree builder takes those delays into its balance, so
the top's registers are clocked about 260 ps after the slices' clock pins
at the slow corner.
The stage reports add each slice's view delays to the arrival at its clock
pin, which gives the registers of both levels. The following table gives
them for the routed top. Arrivals are midway between early and late, as the
port budgets count them.

=================================== =============== ===============
Figure                              Slow corner     Fast corner
=================================== =============== ===============
Top registers, mean                 421.4 ps        231.0 ps
Top registers, skew                 20.9 ps         21.7 ps
Slice clock pins                    147.5 to 168.1  78.8 to 99.5
Slice registers, mean by slice      428.0 to 448.2  236.1 to 256.5
Registers of both levels, skew      77.9 ps         57.8 ps
=================================== =============== ===============

The slices' registers are clocked 7 to 27 ps after the top's mean. The skew
of both levels includes the spread of each slice's own tree (58 ps slow,
37 ps fast, from its view), so it is an upper bound. Sign-off counts only
the top's registers.

3 Figures
=========

The following table gives the figures at each stage, in ps and um2. Area
counts the top's own cells and taps. At global route the routes were made
again from the saved database, and the overflow counts gcell edges over the
capacity left after the 25% layer adjustment, all of which still had free
tracks.

=============================== ========= ========= ========= =========
Figure                          Placed    Tree      Global    Routed
                                                    route
=============================== ========= ========= ========= =========
Setup WNS, slow                 +68.3     +28.9     +24.7     +41.1
Setup TNS                       0         0         0         0
Hold WNS                        +5.2      +10.1     +4.1      +13.1
Edges over adjusted capacity    9         -         17        -
Real overflow                   0         -         0         -
Router markers                  -         -         -         0
Standard cells                  35,597    41,140    46,903    47,642
Area of the top's own           5,592     6,097     6,601     6,642
Top registers, skew slow/fast   -         45 / 38   56 / 53   21 / 22
Top registers, mean slow        -         436.0     481.8     421.4
Slice registers, mean slow      -         441-461   462-515   428-448
=============================== ========= ========= ========= =========

With the slices' content, all levels fill 54.0% of the core. Of the 12,045
cells added after placement, about 10,300 are hold buffers. Most sit ahead
of the first W and response stages, whose inputs have a minimum delay of
zero, ahead of the R skid entries fed from the slices' read returns, and on
the core write data into every slice. No SLVT cell is used.

4 ECO Stage
===========

The ECO stage reads the routed database before finishing. It extracts the
layout, puts a buffer back on every port that timing repair left without
one, and, where that added a cell or setup or hold still fails, repairs
timing, routes the nets of the changed cells again and refills the rows.
Every other wire stays as it was. ``ECO_SPEF_DIR`` lets it time the layout
on the parasitics of a sign-off run instead. In this run it found two ports
bare, ``apb_rst_n`` and ``s_axi_rresp[0]``, and made the changes in the
following table.

=============================== ==============
Figure                          Value
=============================== ==============
Port buffers put back           2
Hold buffers added              75
Nets routed again               180
Router markers after the round  0
Setup WNS, before and after     +41.1, +41.1
Hold WNS, before and after      +12.5, +13.1
=============================== ==============

5 Sign-off
==========

A first pass of the same flow, without the reset hold in the layout
constraints and with an ECO stage that checked timing alone, failed both
groups::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n
    fail hold/shift/SS: -0.015145 ns (at least 0), apb_rst_n to u_apb.u_reset.u_sync.stage_q[0]$_DFF_P_/D; 4 of 20564 endpoints miss, by 0.0285 ns in all

In shift mode both resets are timed as inputs on the shift clocks, from a
zero minimum delay, and ``apb_rst_n`` drives the first stage of its
synchronizer directly. The functional constraints leave the resets without
a hold check, so no step of the layout gave that path any delay, and its
port buffer had been taken out by timing repair after placement. The layout
constraints now take back the hold exception of both resets and give them
the zero minimum delay of shift, and the ECO stage puts back missing port
buffers. The second run passed::

    PASS  electrical   19 of 19 items passed, 532 s
    PASS  slack        51 of 51 items passed, 534 s
    figures: period_ns=1 setup_slack_ns=0.049409 hold_slack_ns=0.012981

The following table compares the two runs.

=================================== ============== ==============
Figure                              First run      Second run
=================================== ============== ==============
Setup slack, flow's routed timing   +26.0 ps       +41.1 ps
Hold slack, flow's routed timing    +10.2 ps       +13.1 ps
Setup slack, sign-off, worst mode   +27.5 ps       +49.4 ps
Hold slack, sign-off, functional    +10.0 ps       +13.0 ps
Hold slack, sign-off, shift         -15.1 ps       +13.0 ps
Electrical                          1 port bare    passed
=================================== ============== ==============

Sign-off times the slices by their views as given, not flat.

6 Limiting Paths
================

Setup at sign-off binds on ``s_axi_rready`` into the R skid's count and
select registers (+49.4 ps at the slow corner). The input has 450 ps inside
the top, and the path passes two hold buffers, because the same input needs
hold delay at its nearest register::

    1.0136 ^ s_axi_rready (in)
    1.1509 v _40625_/Y (OR2x2_ASAP7_75t_L)
    1.1876 v hold17924/Y (BUFx2_ASAP7_75t_R)
    1.2937 ^ u_read_gather.count_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
              0.0494   slack (MET)

The R data outputs come next (+66.9 ps, ``u_read_gather.select_q[0]`` to
``s_axi_rdata[31]``). Hold binds on the response stream's first stage
(``rsp_data[117]``, +13.0 ps at the fast corner).

7 Not Run
=========

Only the sign-off groups ``slack`` and ``electrical`` were run on the routed
top, so the clock, crossing, routing, IR, DRC and LVS checks are not yet
judged. Flat timing across the hierarchy was not run, and the slice
registers' arrivals above rest on the views' clock tree path tables, not on
the slices' own extraction. The reset bypass of ``reset_synchronizer`` in
this netlist still has the consensus term that keeps ``rst_n`` live beyond
the synchronizers (the pending crossing item). Run gateway_route_02 lays
out the RTL that changed it.
