# =====================================================================
# macros.tcl
# Eight slices in one row, west to east
# =====================================================================

# Slice s stands under its own AXI lanes and above its own core ports,
# so the slices are placed in the order of their index.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bank_slice" } {
    continue
  }
  if { ![regexp {^u_slice_(\d+)$} [$inst getName] -> index] } {
    error "slice [$inst getName] has no index in its name"
  }
  lappend slices [list $index [$inst getName]]
}
if { [llength $slices] != 8 } {
  error "the top holds [llength $slices] slices, not 8"
}

set row_y $::env(SLICE_ROW_Y)
set columns $::env(SLICE_X)

# The slices' reserved M6 bands count from their lower edge, so that
# edge must lie on an M6 track period of the top, and the slice pins
# on M5 must meet the top's M5 tracks.
set tech [[ord::get_db] getTech]
set checks [list M6 y $row_y]
foreach x $columns {
  lappend checks M5 x $x
}
foreach { layer coordinate value } $checks {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set track_pitch [expr { $coordinate eq "y" ? [lindex [$grid getGridPatternY 0] 2] : [lindex [$grid getGridPatternX 0] 2] }]
  if { [ord::microns_to_dbu $value] % $track_pitch != 0 } {
    error "slice $coordinate $value um is off the $layer track pitch"
  }
}

foreach slice [lsort -integer -index 0 $slices] {
  lassign $slice index name
  set x [lindex $columns $index]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
}

# Margin rows carry no cells
# The rows in the west and east margins beside the slice row only keep
# the row grid whole. Blockages keep the placer's cells out of them; they
# are soft, since the row-end cells that the tap step puts there are
# fixed under them.
set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster bank_slice]
set band_y0 [expr { [ord::microns_to_dbu $row_y] - [ord::microns_to_dbu 1.0] }]
set band_y1 [expr { [ord::microns_to_dbu $row_y] + [$slice_master getHeight] + [ord::microns_to_dbu 1.0] }]
set west_x [ord::microns_to_dbu [lindex $columns 0]]
set east_x [expr { [ord::microns_to_dbu [lindex $columns end]] + [$slice_master getWidth] }]
foreach { x0 x1 } [list [$core xMin] $west_x $east_x [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $x0 $band_y0 $x1 $band_y1]
  $blockage setSoft
}
