# =====================================================================
# content.tcl
# Cell and macro area of a placed or routed level
# =====================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [load_layout [required_env CHECK_LAYOUT]]

# Fill and decap cells take space that is left over, so they are not
# content. Taps are.
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] * 1e-6 }]
  if { [$master isBlock] } {
    set macros [expr { $macros + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cells [expr { $cells + $area }]
  }
}
if { $cells == 0 } {
  error "[required_env CHECK_LAYOUT] holds no cells"
}

set stream [open [required_env CONTENT_FILE] w]
puts $stream [format "cells %.3f" $cells]
puts $stream [format "macros %.3f" $macros]
puts $stream "layout [required_env CHECK_LAYOUT]"
close $stream
puts [format "Content of %s: cells %.1f um2, macros %.1f um2." [$block getName] $cells $macros]
