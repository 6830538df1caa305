# =====================================================================
# macros.tcl
# Bank SRAMs in two stacks against the side edges
# =====================================================================

# The four SRAMs stand at mid-height, the lower pair from y 42 um and
# the upper pair from y 84 um, with their pin edges towards the
# centre. Each upper macro is also mirrored in y, so that the address,
# enable and clock pins of all four meet near y 84 um.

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
set width [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]

# Banks 0 and 1 in the west stack, 2 and 3 in the east.
set slots [list \
  [list $west                       42.0 MY  ] \
  [list $west                       84.0 R180] \
  [list [expr { $east - $width }]   42.0 R0  ] \
  [list [expr { $east - $width }]   84.0 MX  ]]

foreach sram $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $sram -location [list $x $y] -orientation $orientation
}
