.. =====================================================================
.. gateway_route_02.rst
.. Top to GDS again on the corrected reset RTL
.. =====================================================================

=================================================
Run gateway_route_02: Top on the Reset Bypass Fix
=================================================

1 Run
=====

The RTL changed after run gateway_route_01: the reset synchronizer's
test-mode bypass became an AND of the synchronized reset with the pin or
not test mode (commit 98bb77b), and the top's checks wait for the reset pin
(commit 6ec5328). The top was therefore synthesized and laid out again from
a clean export of commit d0446c6, by ``make gds-gateway report-place-gateway
report-cts-gateway report-grt-gateway report-final-gateway
image-final-gateway`` on four threads, with the slice views and GDS of run
bank_slice_route_01 and the flow and settings of run gateway_route_01. It
was checked by ``signoff run signoff/gateway.toml --only slack,electrical
-j 4``, whose output was copied to ``build/signoff-only/gateway``.

.. image:: gateway_route_02.png
   :width: 600

2 Figures
=========

Synthesis gave 28,566 cells with 8,868 registers. The following table gives
the figures at each stage, in ps and um2, counted as in run
gateway_route_01.

=============================== ========= ========= ========= =========
Figure                          Placed    Tree      Global    Routed
                                                    route
=============================== ========= ========= ========= =========
Setup WNS, slow                 +79.3     +6.1      +0.9      +8.6
Setup TNS                       0         0         0         0
Hold WNS                        +3.9      +10.1     +10.0     +12.8
Edges over adjusted capacity    14        -         29        -
Real overflow                   0         -         0         -
Router markers                  -         -         -         0
Standard cells                  35,536    41,226    48,932    50,184
Area of the top's own           5,592     6,140     6,791     6,858
Top registers, skew slow/fast   -         16 / 11   77 / 57   47 / 27
Top registers, mean slow        -         454.6     532.9     446.8
Slice registers, mean slow      -         434-467   458-526   427-459
=============================== ========= ========= ========= =========

At the fast corner the top's registers have a mean of 240.7 ps and the
slices' registers 236.7 to 261.4 ps. The skew of the registers of both
levels is 89.9 ps slow and 62.1 ps fast. Hold buffers make up about 13,000
of the 14,648 cells added after placement. The ECO stage again put buffers
back on two ports, added 240 hold buffers and routed 536 nets again, with no
router marker left.

3 Sign-off
==========

Both groups passed::

    PASS  electrical   19 of 19 items passed, 512 s
    PASS  slack        51 of 51 items passed, 513 s
    figures: period_ns=1 setup_slack_ns=0.010648 hold_slack_ns=0.012623

The following table compares the sign-off figures with those of run
gateway_route_01.

=================================== ============== ==============
Figure                              Run            This run
                                    gateway_
                                    route_01
=================================== ============== ==============
Setup slack, worst mode             +49.4 ps       +10.6 ps
Output setup slack                  +66.9 ps       +73.0 ps
Hold slack, worst mode              +13.0 ps       +12.6 ps
Setup slack, shift                  +206.8 ps      +170.9 ps
Electrical                          passed         passed
=================================== ============== ==============

4 Limiting Paths
================

Setup now binds on ``s_axi_awvalid`` into the AXI ingress burst counters
(``u_axi_ingress.write_bursts_q[3]``, +10.6 ps at sign-off). Since the reset
became a plain AND, synthesis folds it into the registers' own logic as a
synchronous reset (their names end in ``SDFFE`` now), which lengthened these
paths. In the layout's own timing the ordering table's B valid register
binds (+8.6 ps). The input path passes two hold
buffers that its nearest register needs::

    1.0403 v s_axi_awvalid (in)
    1.0945 v hold12281/Y (HB1xp67_ASAP7_75t_R)
    1.1523 v hold12282/Y (HB2xp67_ASAP7_75t_R)
    1.3490 ^ u_axi_ingress.write_bursts_q[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
              0.0106   slack (MET)

Hold binds on a scan path into the W ingress entries (+12.6 ps). With the
new bypass, ``rst_n`` no longer reaches any register of the top beyond its
synchronizers. It still reaches the eight slices' ``rst_n`` pins, through the
test-mode multiplexer of ``slice_rst_n`` in ``slice_control_north``, which
synthesis builds with the same consensus term (+158 ps of its 1 ns bound at
slice 7).

5 Not Run
=========

As in run gateway_route_01, only the groups ``slack`` and ``electrical``
were run, and flat timing across the hierarchy was not. The setup margin of
10.6 ps at sign-off is small, and a change of the AXI ingress logic can take
it.
