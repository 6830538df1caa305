# =====================================================================
# grid_report.tcl
# Straps, vias and bumps of a routed supply grid
# =====================================================================

read_db $::env(GRID_LAYOUT)
set block [ord::get_db_block]
set folder $::env(GRID_DIR)
file mkdir $folder

set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set die [$block getDieArea]

# The most frequent of a list of steps, the smaller one on a tie.
proc most_frequent { steps } {
  set counts [dict create]
  foreach step $steps {
    dict incr counts $step
  }
  set best ""
  dict for { step count } $counts {
    if { $best eq "" || $count > [dict get $counts $best] ||
         ($count == [dict get $counts $best] && $step < $best) } {
      set best $step
    }
  }
  return $best
}

# ---------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------

# Shapes are grouped by net, layer, kind, direction and width. A group's
# pitch is its most frequent step between neighbouring centre lines,
# its offset the first centre line from the die's lower left corner, and
# its share the metal area over the core area.
set straps [dict create]
set vias [dict create]
set supply_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  lappend supply_nets [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" && [$via hasParams] } {
          set params [$via getViaParams]
          set key [list [$net getName] [[$params getBottomLayer] getName] [[$params getTopLayer] getName] \
                     [$params getXCutSize] [$params getYCutSize] [$params getNumCutRows] [$params getNumCutCols] \
                     [expr { [$params getXCutSize] + [$params getXCutSpacing] }] \
                     [expr { [$params getYCutSize] + [$params getYCutSpacing] }]]
        } else {
          if { $via eq "NULL" } {
            set via [$box getTechVia]
          }
          set cuts [lmap shape [$via getBoxes] {
            expr { [[$shape getTechLayer] getType] eq "CUT" ? $shape : [continue] }
          }]
          set xs [lsort -integer -unique [lmap cut $cuts { $cut xMin }]]
          set ys [lsort -integer -unique [lmap cut $cuts { $cut yMin }]]
          set cut [lindex $cuts 0]
          set key [list [$net getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                     [$cut getDX] [$cut getDY] [llength $ys] [llength $xs] \
                     [expr { [llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : "-" }] \
                     [expr { [llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : "-" }]]
        }
        dict incr vias $key
        continue
      }

      set layer [[$box getTechLayer] getName]
      set kind [string tolower [$box getWireShapeType]]
      if { [$box getDX] >= [$box getDY] } {
        set direction horizontal
        set width [$box getDY]
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yMin] }]
      } else {
        set direction vertical
        set width [$box getDX]
        set centre [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]
      }
      set key [list [$net getName] $layer $kind $direction $width]
      dict lappend straps $key [list $centre [expr { double([$box getDX]) * [$box getDY] }]]
    }
  }
}

set channel [open [file join $folder grid_straps.csv] w]
puts $channel "net,layer,kind,direction,width_um,pitch_um,offset_um,count,lines,share_pct"
foreach key [lsort [dict keys $straps]] {
  lassign $key net layer kind direction width
  set shapes [dict get $straps $key]
  set centres [lsort -integer -unique [lmap shape $shapes { lindex $shape 0 }]]
  set steps {}
  foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
    lappend steps [expr { $next - $previous }]
  }
  set pitch [expr { [llength $steps] ? [ord::dbu_to_microns [most_frequent $steps]] : 0 }]
  set area 0.0
  foreach shape $shapes {
    set area [expr { $area + [lindex $shape 1] }]
  }
  set share [expr { 100.0 * $area / [$block getDbUnitsPerMicron] ** 2 / $core_area }]
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%d,%d,%.2f" $net $layer $kind $direction \
    [ord::dbu_to_microns $width] $pitch [ord::dbu_to_microns [lindex $centres 0]] \
    [llength $shapes] [llength $centres] $share]
}
close $channel

# ---------------------------------------------------------------------
# Via arrays
# ---------------------------------------------------------------------

# A via's cut size, rows, columns and cut pitch come from its generated
# array, or else from its cut shapes. A single row or column has no
# pitch across it.
proc microns_or_dash { value } {
  if { $value eq "-" } {
    return -
  }
  return [format %.3f [ord::dbu_to_microns $value]]
}

set channel [open [file join $folder grid_vias.csv] w]
puts $channel "net,bottom,top,cut_x_um,cut_y_um,rows,columns,pitch_x_um,pitch_y_um,count"
foreach key [lsort [dict keys $vias]] {
  lassign $key net bottom top cut_x cut_y rows columns pitch_x pitch_y
  puts $channel [join [list $net $bottom $top [microns_or_dash $cut_x] [microns_or_dash $cut_y] $rows $columns \
    [microns_or_dash $pitch_x] [microns_or_dash $pitch_y] [dict get $vias $key]] ,]
}
close $channel
puts "grid: [llength $supply_nets] supply nets, [dict size $straps] strap groups, [dict size $vias] via kinds"

# ---------------------------------------------------------------------
# Bump map
# ---------------------------------------------------------------------

# Every feed point that sign-off reads must lie under the pad of a bump
# of its own rail, and every bump must have one.
if { [info exists ::env(GRID_SOURCES)] && $::env(GRID_SOURCES) ne "" } {
  source [file join $::env(DESIGN_DIR) bumps.tcl]

  set channel [open $::env(GRID_SOURCES) r]
  set feeds {}
  foreach line [split [read $channel] \n] {
    if { [regexp {^sources\.(\w+)} $line -> net] } {
      continue
    }
    if { [regexp {\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $line -> layer x y] } {
      lappend feeds [list $net $layer $x $y]
    }
  }
  close $channel
  if { [llength $feeds] == 0 } {
    error "no feed points in $::env(GRID_SOURCES)"
  }

  set half [expr { $::bump_pad / 2 }]
  set sites [bump_sites]
  set rows [lsort -real -unique [lmap site $sites { lindex $site 1 }]]
  set columns [lsort -real -unique [lmap site $sites { lindex $site 0 }]]
  set used [dict create]
  set straps_used [dict create]
  foreach feed $feeds {
    lassign $feed net layer x y
    set found ""
    foreach site $sites {
      lassign $site bump_x bump_y bump_net
      if { $bump_net eq $net && abs($x - $bump_x) <= $half && abs($y - $bump_y) <= $half } {
        set found $site
        break
      }
    }
    if { $found eq "" } {
      error "feed point $net $layer $x $y lies under no $net bump"
    }
    dict incr used $found
    dict lappend straps_used $found $x
  }

  set channel [open [file join $folder bump_map.csv] w]
  puts $channel "site,rail,x_um,y_um,feed_points,straps"
  foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
    lassign $site x y net
    set name [format "R%dC%d" [lsearch -real $rows $y] [lsearch -real $columns $x]]
    if { ![dict exists $used $site] } {
      error "bump $name of $net at $x $y has no feed point"
    }
    puts $channel [format "%s,%s,%.3f,%.3f,%d,%d" $name $net $x $y [dict get $used $site] \
      [llength [lsort -unique [dict get $straps_used $site]]]]
  }
  close $channel
  puts "bump map: [llength $sites] bumps, [llength $feeds] feed points"
}
