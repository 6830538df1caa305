# =====================================================================
# layout.tcl
# Layout loading and verdicts for the check scripts
# =====================================================================

# ---------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------

set check_results {}

# Runs one check. The body returns its figure, whether it passed, and
# the faults found. An error inside it, such as a missing object, counts
# as a failure of that check.
proc check { name body } {
  if { [catch { uplevel 1 $body } result] } {
    set result [list "cannot be read: [lindex [split $result \n] 0]" 0 {}]
  }
  lassign $result figure pass faults
  set verdict [expr { $pass ? "PASS" : "FAIL" }]
  puts [format "CHECK %-12s %-4s %s" $name $verdict $figure]
  foreach fault [lrange $faults 0 19] {
    puts "      $fault"
  }
  if { [llength $faults] > 20 } {
    puts "      and [expr { [llength $faults] - 20 }] more"
  }
  lappend ::check_results $verdict
}

# Prints the count and leaves the tool with 1 on any failure.
proc finish { script } {
  set passed [llength [lsearch -all -exact $::check_results PASS]]
  set failed [llength [lsearch -all -exact $::check_results FAIL]]
  puts "$script: $passed passed, $failed failed"
  if { $failed > 0 || $passed == 0 } {
    exit 1
  }
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

proc required_env { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

# The placed layout, as a database of the layout tool or as DEF.
proc load_layout { layout } {
  if { ![file isfile $layout] } {
    error "no layout at $layout"
  }
  switch -- [file extension $layout] {
    .odb {
      read_db $layout
    }
    .def {
      read_lef [required_env TECH_LEF]
      read_lef [required_env SC_LEF]
      if { [info exists ::env(ADDITIONAL_LEFS)] } {
        foreach lef $::env(ADDITIONAL_LEFS) {
          read_lef $lef
        }
      }
      read_def $layout
    }
    default {
      error "$layout is neither a database nor DEF"
    }
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "$layout holds no design"
  }
  return $block
}

# Instance names as written in the netlist, without the escapes that
# the database keeps before brackets.
proc name_of { object } {
  return [string map { \\ {} } [$object getName]]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}
