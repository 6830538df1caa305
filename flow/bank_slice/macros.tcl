# =====================================================================
# macros.tcl
# Bank SRAMs in two stacks against the side edges
# =====================================================================

# The four SRAMs stand in two stacks of two at mid-height, with their
# pin edges towards the centre. Each upper macro is also mirrored in y,
# so that the address, enable and clock pins of all four meet at the
# middle of the slice.

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  error "the slice holds [llength $srams] SRAMs, not 4"
}

set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set middle [expr { [ord::dbu_to_microns [[$block getDieArea] dy]] / 2 }]
set master [[$block findInst [lindex $srams 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Banks 0 and 1 in the west stack, 2 and 3 in the east. The two macros
# of a stack stand one row apart: their M4 obstructions cover the whole
# macro, and abutted they break the wide-metal spacing of 72 nm.
set gap 0.27
set lower [expr { $middle - $height - $gap / 2 }]
set upper [expr { $middle + $gap / 2 }]
set slots [list \
  [list $west                     $lower MY  ] \
  [list $west                     $upper R180] \
  [list [expr { $east - $width }] $lower R0  ] \
  [list [expr { $east - $width }] $upper MX  ]]

foreach sram $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $sram -location [list $x $y] -orientation $orientation
}
