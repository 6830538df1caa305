.. =====================================================================
.. gateway_ir_place_01.rst
.. Grid-only static drop of the top after placement
.. =====================================================================

=================================================
Run gateway_ir_place_01: Grid-Only Static Drop
=================================================

1 Run
=====

Sign-off run gateway_signoff_01 failed the top's static drop: 3.83% on
VDD_SW at the centre of slice 4 and 4.71% on VSS at slice 3, against the
top's 2.0%. This run records the grid and bump map that replaced that one,
solved by ``make ir-gateway IR_STAGE=3_place`` on the placed top of commit
efc3c66 with ``flow/gateway/ir_grid.tcl``. Each slice draws 28.3 mW and the
top's cells 23.7 mW, the figures that sign-off measured (runs
bank_slice_signoff_02 and gateway_signoff_01), at 0.70 V. The bumps feed the
grid at the points that sign-off is given (``signoff/gateway_bumps.toml``).
Every figure here is an estimate, because the SRAM model is typical-only.

2 Causes
========

Three causes were found, each by solving the grid with one change at a time.

- One feed point a bump. ``signoff/gateway_bumps.toml`` gave each bump a
  single point at the middle of the one M9 strap of its net under its pad,
  where the floorplan run had fed the whole 16 um pad. A point source
  spreads into a thin grid through a high resistance, which roughly doubled
  the drop at sign-off.
- Slice 4 under no column. With the 50 um bump grid and slices 55.7 um
  apart, one slice had no column whose pad lay wholly over it, and drew its
  VDD_SW along M8 from columns 73 and 77 um away (16.5 mV in the estimate).
- M8. Dividing the resistance of one layer at a time by ten showed M8,
  which alone carries current east and west above M7, as the largest share:
  the worst VDD_SW drop fell from 16.5 to 5.5 mV with M8, against 12.9 mV
  with M9 and 13.2 mV with M7.

The run also showed that the solver takes each layer's resistance from
set_layer_rc, so the technology layer values that ``ir_grid.tcl`` used to set
had no effect. That block was removed.

3 Changes
=========

- The slices stand 4.212 um apart from x = 20.304 um, so each lies under a
  column with the whole pad of its VDD_SW bumps over it.
- Each slice column is type A (VDD_SW in the outer rows) or B (VDD_SW in the
  middle row), alternating from both ends, with slices 4 and 5 both type A.
  The north row puts VSS at both ends.
- M8 straps are 0.48 um wide at 0.04 um space, 92% metal, in the strips and
  over the slice row. M9 straps are 1.0 um every 2.5 um, three of each
  supply's straps under every pad. The grid generator dropped every other
  M9 strap, without a message, at widths of 1.2 um and more.
- Feed points lie every 2 um along each strap under a pad.

The following table gives the worst drop of each step, in mV, solved at the
floorplan (VDD_SW and VSS from the slices alone) and, for the last two rows,
after placement with the top's cells.

=============================================== ======== ======== ========
Grid and map                                    VDD_SW   VSS      VDD
=============================================== ======== ======== ========
Run gateway_signoff_01 grid, pad-wide feed      16.5     13.9     -
Every slice under a column, checkerboard        16.8     11.5     -
M8 straps 0.48 um over the slice row            15.7     10.7     -
M9 straps every 2.5 um                          12.7     8.8      -
Types A and B from both ends                    7.1      8.8      -
Placed, M8 0.48 um over the row only            7.1      11.6     9.3
Placed, M8 0.48 um in the strips too            7.1      9.6      6.9
Placed, VSS at both ends of the north row       7.1      8.0      8.7
=============================================== ======== ======== ========

4 Result
========

The last row is the committed grid: 7.1 mV on VDD_SW, 8.0 mV on VSS and
8.7 mV on VDD, 1.0%, 1.1% and 1.2% of 0.70 V, against the top's 2.0%. On the
routed top the same run gives 7.1, 8.0 and 9.4 mV. Sign-off's own solution
is recorded with the top's next sign-off run.
