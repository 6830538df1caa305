.. =====================================================================
.. gateway_place_02.rst
.. Top placement with fenced reset gates and repair
.. =====================================================================

==================================================
Run gateway_place_02: Reset Paths and Setup Repair
==================================================

1 Run
=====

The netlist of run gateway_place_01 was placed again with the flow of
commit b81aba4, by ``make place-gateway report-place-gateway
image-place-gateway`` on four threads. Timing uses the same constraints,
corners and ideal clocks as that run. Two changes were made, both in the
floorplan and placement scripts.

.. image:: gateway_place_02.png
   :width: 600

2 Cause
=======

Every one of the 332 endpoints that failed in run gateway_place_01 was
reached by a reset or a sequencer command, as the following table shows.

==================================================== ========= =========
Paths                                                Endpoints Worst, ps
==================================================== ========= =========
Lane synchronizer to its slice's ``rst_n``           3         -168.3
``rst_n`` to ``u_slice_2/rst_n``                     1         -169.7
``rst_n`` to the credit counters                     12        -165.8
``rst_n`` and lane resets to the R skid entries      304       -97.9
Sequencer command to a lane's isolation register     3         -161.8
Other reset users                                    9         -103.3
==================================================== ========= =========

Synthesis names the gates between a lane's control registers and its
slice's reset pin after no module, so the fence that holds the lane's
synchronizer, control registers and clock gate did not hold them. The local
reset also feeds the lane's south clamp registers, and the placer put its
gate in the south strip. The slice reset therefore crossed the slice twice
(about 310 um) on buffers sized for slew alone::

    52.4   52.4 ^ g_lane[5].u_control_north.u_reset.u_sync.stage_q[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    68.8  149.0 v _30018_/Y (AO222x2_ASAP7_75t_L)
    75.4  363.7 ^ load_slew7643/Y (BUFx2_ASAP7_75t_R)
    69.4  433.3 v _32685_/Y (INVx2_ASAP7_75t_R)
    66.9  565.4 v _32686_/Y (AND2x2_ASAP7_75t_L)
    44.8  610.2 v _32687_/Y (OA222x2_ASAP7_75t_L)
          610.6 v u_slice_5/rst_n (bank_slice)
         -168.3   slack (VIOLATED)

The other paths were long nets across the die that the placement's own
repair had buffered for slew alone: chains of ``BUFx2`` with 150 to 250 ps
of slew between them.

3 Fix
=====

The gates in the fan-in of each slice's ``rst_n``, back to registers and
ports, now join that lane's north fence, less those shared between slices
(the test-mode inverter and the buffers of ``rst_n``). The script finds
them by netlist, so the fence of each lane took four to seven gates::

    Fence slice_control_north_2: 6 cells by name and 4 by netlist at x 146.77 to 152.77, y 163.35 to 165.51 um.

Setup is then repaired once after detailed placement, with the clocks still
ideal, in a hook of the detailed placement step. The fence alone left seven
endpoints at -27.0 ps (the R skid's select register), which the repair
closed. It resized about 22,000 cells, half of them to smaller ones, and
took the top's own area down by 6%.

4 Figures
=========

The following table compares the two placements. Area counts the top's own
cells and taps.

=============================== ============= ============= =============
Figure                          Run           Fence alone   This run
                                gateway_
                                place_01
=============================== ============= ============= =============
Setup WNS, slow corner          -169.7 ps     -27.0 ps      +68.3 ps
Setup TNS                       -15.4 ns      -0.09 ns      0
Failing endpoints               332           7             0
Hold WNS                        +3.0 ps       -             +5.2 ps
Standard cells (without taps)   35,720        -             35,597
Area of the top's own           5,975 um2     5,944 um2     5,592 um2
Global route overflow           0             -             0 (9 edges over
                                                            the adjusted
                                                            capacity, all
                                                            with free tracks)
=============================== ============= ============= =============

The worst paths at placement are now the R data and valid outputs
(``s_axi_rdata[35]``, +68.3 ps, and ``s_axi_rvalid``, +70.5 ps). The worst
reset path, ``rst_n`` to ``s_axi_rvalid``, keeps 153 ps of its 1 ns bound::

    s_axi_rdata[35] (output)              420.0  351.7   68.3 (MET)
    s_axi_rvalid (output)                 420.0  349.5   70.5 (MET)

5 Not Run
=========

No IR run was made on this placement, since the cells moved only within
the north and south strips. Hold is repaired only after the clock tree, so
the placed hold figure is for information. The paths from ``s_axi_rready``
into the R lanes did not fail in either placement.
