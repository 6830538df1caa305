# =====================================================================
# added_cells.tcl
# Cells, connections and timing of a finished layout
# =====================================================================

# One mode at one corner, with the sign-off extraction of that corner.
set mode   $::env(ADDED_MODE)
set corner $::env(ADDED_CORNER)
set out    [open $::env(ADDED_OUT) w]

# ---------------------------------------------------------------------
# Design, libraries and constraints
# ---------------------------------------------------------------------

# As at sign-off, with its mended libraries, constraints and extraction.
source [file join [file dirname [info script]] .. timing signoff_session.tcl]
load_signoff_session $::env(ADDED_SIGNOFF) $corner $::env(ADDED_ODB) \
  $::env(ADDED_SPEF) $::env(ADDED_SDC)

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]

# ---------------------------------------------------------------------
# Cells and connections
# ---------------------------------------------------------------------

# Every instance with its master, type and area, then every signal pin
# with its net, which gives the chains and the scan order.
if { $::env(ADDED_STRUCTURE) } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $units / $units }]
    puts $out [join [list cell [$inst getName] [$master getName] [$master getType] \
      [format %.5f $area]] \t]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
        continue
      }
      set direction [expr { [$term isOutputSignal] ? "out" : "in" }]
      puts $out [join [list pin [$inst getName] [[$term getMTerm] getName] $direction \
        [$net getName]] \t]
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    puts $out [join [list port [$port getName] [string tolower [$port getIoType]] \
      [$net getName]] \t]
  }
}

# ---------------------------------------------------------------------
# Register clock arrival
# ---------------------------------------------------------------------

# Early and late arrival of the rising edge at every register and block
# clock pin, in ps after the edge. The budgets take the midway point.
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach { match clock early late } [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    puts $out [join [list arrival [get_full_name $pin] $clock $early $late] \t]
  }
}

# The register that the port budgets count from at this corner.
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if { $at >= 0 } {
    puts $out [join [list reference [get_name $clock] [get_full_name [lindex $words $at+1]]] \t]
  }
}

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

# Worst setup and hold slack through each hold buffer's output and at
# each register data and scan input, in ps.
proc slack_ps { pin side } {
  set slack [get_property $pin slack_$side]
  if { $slack eq "" || abs($slack) > 1e6 } {
    return none
  }
  format %.2f $slack
}

set pins [get_pins -quiet -filter "direction == output" hold*/*]
foreach register [all_registers -cells] {
  foreach name { D SI } {
    set pin [get_pins -quiet [get_full_name $register]/$name]
    if { [llength $pin] } {
      lappend pins $pin
    }
  }
}
foreach pin $pins {
  puts $out [join [list slack [get_full_name $pin] [slack_ps $pin max] [slack_ps $pin min]] \t]
}

# The timer's own worst slack is in seconds.
puts $out [join [list worst [format %.2f [expr { [sta::worst_slack_cmd max] * 1e12 }]] \
  [format %.2f [expr { [sta::worst_slack_cmd min] * 1e12 }]]] \t]
puts $out end
close $out
puts "added cells: $mode $corner written"
