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
the fast corner, in ps (TNS in ns); the area counts cells, taps and SRAMs
in um2, but for the top its own cells and taps alone.

====================== ========= ======= ===== ====== ========= ===== ======
Run                    Stage     WNS     TNS   Hold   Overflow  DRC   Area
====================== ========= ======= ===== ====== ========= ===== ======
bank_slice_place_01    placed    +36.1   0     +7.6   0         -     4,831
bank_slice_route_01    routed    +6.3    0     +10.3  0         0     5,143
bank_slice_signoff_01  sign-off  +30.8   0     +5.6   -         0     5,143
bank_slice_signoff_02  sign-off  +30.8   0     +5.6   -         0     5,143
gateway_place_01       placed    -169.7  -15.4 +3.0   0         -     5,975
gateway_place_02       placed    +68.3   0     +5.2   0         -     5,592
gateway_route_01       routed    +41.1   0     +13.1  0         0     6,642
gateway_route_02       routed    +8.6    0     +12.8  0         0     6,858
gateway_route_03       routed    +23.1   0     +12.7  0         0     6,931
gateway_signoff_01     sign-off  met     0     met    -         -     6,931
bank_slice_signoff_03  sign-off  +30.8   0     +5.6   -         0     5,143
gateway_route_04       routed    -0.4    0     +12.5  0         0     7,022
gateway_signoff_02     sign-off  +4.6    0     +12.3  -         0     7,022
gateway_route_05       routed    +12.9   0     +12.3  0         0     6,813
bank_slice_signoff_04  sign-off  +30.8   0     +5.6   -         0     5,143
gateway_route_06       routed    +36.2   0     +12.3  0         0     6,816
gateway_route_07       routed    +33.7   0     +12.2  0         0     6,850
bank_slice_signoff_05  sign-off  +30.8   0     +5.6   -         0     5,143
gateway_signoff_03     sign-off  +36.7   0     +12.2  -         0     6,816
bank_slice_signoff_06  sign-off  +30.8   0     +5.6   -         0     5,143
gateway_signoff_04     sign-off  +39.4   0     +12.0  -         0     6,850
bank_slice_route_02    routed    +26.8   0     +4.7   0         0     4,959
gateway_route_08       routed    +49.7   0     +9.7   0         0     6,252
gateway_route_09       routed    +29.2   0     +10.2  0         0     6,294
bank_slice_signoff_07  sign-off  +43.3   0     +5.3   -         0     4,959
gateway_signoff_05     sign-off  +38.7   0     +6.2   -         0     6,294
gateway_route_10       routed    +29.0   0     +10.2  0         0     6,229
bank_slice_signoff_08  sign-off  +43.3   0     +5.3   -         0     4,959
gateway_signoff_06     sign-off  +38.4   0     +6.7   -         0     6,229
gateway_route_11       routed    +47.9   0     +10.2  0         0     6,177
bank_slice_route_03    routed    +21.5   0     +11.9  0         0     4,946
gateway_route_12       routed    +29.0   0     +10.2  0         0     6,243
bank_slice_signoff_09  sign-off  +43.3   0     +5.3   -         0     4,959
gateway_signoff_07     sign-off  +38.4   0     +10.0  -         0     6,243
gateway_route_13       routed    +30.3   0     +12.0  0         0     6,229
bank_slice_route_04    routed    +19.6   0     +9.1   0         0     4,965
bank_slice_signoff_10  sign-off  +43.3   0     +5.3   -         0     4,959
gateway_signoff_08     sign-off  +38.2   0     +11.6  -         0     6,229
gateway_route_14       routed    +19.0   0     +10.0  0         0     -
gateway_route_15       routed    +42.5   0     +11.3  0         0     6,246
gateway_route_16       routed    +47.4   0     +11.2  0         0     6,193
bank_slice_signoff_11  sign-off  +43.3   0     +5.3   -         0     4,959
gateway_signoff_09     sign-off  +53.9   0     +5.6   -         0     6,193
====================== ========= ======= ===== ====== ========= ===== ======

Before the clock tree is built, setup and hold are timed with ideal clocks,
and the overflow is that of a trial global route of the placed design. A
routed run is timed on its extraction, and its DRC count is the router's.
A run that has not been routed has no DRC count. A sign-off run is timed
by the sign-off command on its own extraction, and its DRC count is the
kit deck's, beyond the markers that stock blocks also show.
The trials that decided run gateway_route_10 have no rows of their own:
the top's ECO recovery to a 48 ps margin (sign-off setup +24.0 ps, under
the +30 ps target) and four orders of the slice's scan chains, two of them
laid out (hold cells 2,223 and repeaters 1,431 a slice), are recorded in
its record, sections 1 and 3. Run gateway_route_11 is the top's placement
repair at the slew limit itself, on release_05's slice; run
bank_slice_route_03 is its slice C (slew margin of 20% and an ECO area
recovery), and its record holds three other slice layouts and the three
tops laid out on them. Neither went into the flow. Run gateway_route_13
is its layout B; its layout A, with the ECO's second round at 10 ps, has
no row of its own. Run bank_slice_route_04, a hold round with switching
neighbours in a slice ECO, was not adopted (sign-off setup +33.4 ps
against +43.3). Run gateway_route_14, double spacing on the top's long
nets, was stopped in its ECO, whose reroute did not converge; its row
gives the routed layout before the ECO. Run gateway_route_15 is the top
laid out again, with the flow unchanged, on three commits of mended RTL;
its row gives layout C, on the RTL of commit 4a33007. Run gateway_route_16
is the top on the same RTL with a second VDD strap on M9 in each period.

Runs of the supply grid alone are recorded apart, since they have no
timing. The following table lists them, with the worst static drop of each
rail at the estimated peak workload, solved on the last stage that each
run reached.

========================== ========== ======== ======== ========
Run                        Stage      VDD      VDD_SW   VSS
========================== ========== ======== ======== ========
gateway_ir_floorplan_01    placed     0.45%    1.92%    1.64%
gateway_ir_place_01        placed     1.25%    1.01%    1.15%
========================== ========== ======== ======== ========

Runs that rebuild the design and judge it as a whole, or renew part of the
sign-off record, are listed below; each has its own record.

========================== ============ ============================================
Run                        Commit       Result
========================== ============ ============================================
release_01                 5e7195c      slice SIGNOFF PASS, top SIGNOFF FAIL on
                                        ``record``; 15 of 17 own checks
gateway_exceptions_01      eeb618c      top's exception figures renewed in
                                        ``runs/signoff.csv`` (1,186 endpoints)
release_02                 be136c0      SIGNOFF PASS at both levels, 17 of 17 own
                                        checks; release 1.0
handoff_sdc_01             d7bf916      release 1.0's hand-off with self-contained
                                        SDCs, every port as sign-off at 18 modes
                                        and corners, fault case failed
recovery_01                be136c0      release 1.0's added cells by kind, cause and
                                        stage, with the hold slack that they keep
bank_slice_record_01       364109d      slice figures renewed in ``runs/signoff.csv``
                                        on layout bank_slice_route_02
gateway_record_01          6ff6e20      top figures renewed in ``runs/signoff.csv``
                                        on layout gateway_route_08, power kept
gateway_record_02          ddc4a66      top figures renewed in ``runs/signoff.csv``
                                        on layout gateway_route_09, power kept
gateway_record_03          c7c2bad      top power renewed in ``runs/signoff.csv``
                                        (249.485 mW) in release_04's build folder
release_03                 7de6d59      SIGNOFF PASS at both levels on layout
                                        gateway_route_08; 18 of 19 own checks
                                        (``check-faults``: 40 of 41 caught)
release_04                 f62ca05      SIGNOFF PASS at both levels on layout
                                        gateway_route_09, release 1.1; 18 of 19
                                        own checks (``check-faults``: 40 of 41)
gateway_record_04          b177baf      top figures renewed in ``runs/signoff.csv``
                                        on layout gateway_route_10, power kept
release_05                 43b2b82      SIGNOFF PASS at both levels on layout
                                        gateway_route_10, release 1.1; 18 of 19
                                        own checks (``check-faults``: 41 of 42)
gateway_record_05          43b2b82      top power renewed in ``runs/signoff.csv``
                                        (249.223 mW) in release_05's build folder
gateway_crosstalk_01       cf7f5fc      crosstalk estimate of release_05's layouts:
                                        coupled setup -337.1 ps (top), -142.7 ps
                                        (slice); hold -22.8 and -46.0 ps
gateway_record_06          e79e6c8      top figures renewed in ``runs/signoff.csv``
                                        on layout gateway_route_12, power kept
release_06                 661ffc4      slice SIGNOFF PASS; stopped during the top's
                                        sign-off when the ECO's second round came
release_07                 38d12bf      SIGNOFF PASS at both levels on layout
                                        gateway_route_12, release 1.1; 18 of 19
                                        own checks (``check-faults``: 41 of 42)
gateway_record_07          fbe7bec      top figures renewed in ``runs/signoff.csv``
                                        on layout gateway_route_13, power kept
release_08                 3196ad6      SIGNOFF PASS at both levels on layout
                                        gateway_route_13, release 1.1; 18 of 19
                                        own checks (``check-faults``: 41 of 42);
                                        a first start at d5f0f70 was stopped
                                        with its machine
release_09                 dfc9319      slice SIGNOFF PASS; top SIGNOFF FAIL on
                                        ``ir`` (VDD 2.38%), ``record`` (excepted
                                        endpoints 1,180 against 1,186) and
                                        ``faults`` (a planted run ended by the
                                        run's stop); own checks not finished
release_10                 f6ca46a      SIGNOFF PASS at both levels on layout
                                        gateway_route_16, release 1.2; 18 of 19
                                        own checks (``check-faults``: 41 of 42);
                                        a first start at f9aa419 was stopped
                                        before any verdict
========================== ============ ============================================
