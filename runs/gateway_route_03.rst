.. =====================================================================
.. gateway_route_03.rst
.. Top laid out again on the fixed RTL and a whole row grid
.. =====================================================================

======================================================================
Run gateway_route_03: Top on the Fixed RTL, with a Row at Every Height
======================================================================

1 Run
=====

The top RTL with the fixes of the four-state checks (commits 840228f,
014603b, da175bb) and the AND-form resets (commits 98bb77b, e136a83) was
taken from synthesis to the merged GDS by ``make gds-gateway`` on four
threads, with the slice of run bank_slice_route_01, at commit 15b9ab0 with
the soft margin blockages of the commit after it. It took 4 minutes 48
seconds. It was reported by ``make report-final-gateway
image-final-gateway``.

.. image:: gateway_route_03.png
   :width: 600

2 Cause
=======

The sign-off command's placement check ended with no verdict on the layout
of the run before this one:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 230 s
           error legal: check_placement gave no verdict
   RESULT 1 vector::_M_range_check: __n (which is 607) >= this->size() (which is 121)

The rows stopped 13 um from every slice, so the slice band had no row at
any height, and the checker indexes rows by height. The rows now stop 6 um
from the slices, so each edge margin keeps a short row at every height,
and soft placement blockages keep the placer's cells out of them (a hard
blockage failed detailed placement, since the tap step's row-end cells
stand fixed there). The channels keep no rows.

3 Figures
=========

The following table compares the routed figures with run gateway_route_02.
Setup is at the slow corner, hold at the fast, in ps.

=============================== ================= =================
Figure                          gateway_route_02  gateway_route_03
=============================== ================= =================
Setup WNS (flow's routed)       +8.6              +23.1
Hold WNS (flow's routed)        +12.8             +12.7
Standard cells of the top       50,184            50,113
SLVT cells                      0                 0
Top registers, skew slow / fast 47 / 27           39.4 / 22.1
Both levels, skew slow / fast   89.9 / 62.1       70.8 / 47.6
Router markers                  0                 0
=============================== ================= =================

The register arrivals at the slow corner, from the clock tree with the
slices' own trees taken from their views:

.. code-block:: text

   slow      8823 sinks, mean  462.8, min  430.6, max  470.1, skew  39.4 ps
            u_slice_0/clk        pin  186.8, registers  437.8 to  495.6, mean  466.7 ps
   slow     both levels: min  430.6, max  501.5, skew  70.8 ps

4 Not Run
=========

This record holds the flow's own figures. The whole sign-off run on this
layout is recorded in run gateway_signoff_01.
