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

# ---------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------

# Only plain assignments are read. A setting that is missing or that
# refers to another variable fails the checks that use it.
proc read_settings { file } {
  if { ![file isfile $file] } {
    error "no flow settings at $file"
  }
  set settings {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*(?:override\s+)?export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
  return $settings
}

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    error "the flow settings have no $name"
  }
  set value [dict get $::settings $name]
  if { [string match {*$*} $value] || $value eq "" } {
    error "$name is not a plain value: '$value'"
  }
  return $value
}

# ---------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------

proc port_edge { port } {
  set die [[ord::get_db_block] getDieArea]
  set pins [$port getBPins]
  if { [llength $pins] == 0 } {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if { [$box yMax] == [$die yMax] } {
    return north
  } elseif { [$box yMin] == [$die yMin] } {
    return south
  } elseif { [$box xMin] == [$die xMin] } {
    return west
  } elseif { [$box xMax] == [$die xMax] } {
    return east
  }
  return inside
}

proc port_x { port } {
  return [[[lindex [$port getBPins] 0] getBBox] xCenter]
}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------

proc signal_pins { master io } {
  return [lmap mterm [$master getMTerms] {
    expr { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io ? $mterm : [continue] }
  }]
}

proc is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return [expr { [llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1 }]
}

# What drives a net, past repeaters: {port NAME}, {flop INSTANCE} for
# the output of a scan flop, {block INSTANCE PIN} for an output of a
# macro or partition, or {other TEXT}.
proc scan_source { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      return { other "no net" }
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        return [list port [$port getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list other "[$net getName] has no driver"]
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return [list block $inst [[$driver getMTerm] getName]]
    }
    if { [$inst findITerm SI] ne "NULL" } {
      return [list flop $inst]
    }
    if { ![is_repeater $inst] } {
      return [list other "[name_of $inst] ([[$inst getMaster] getName])"]
    }
    set input [lindex [signal_pins [$inst getMaster] INPUT] 0]
    set net [[$inst findITerm [$input getName]] getNet]
  }
  return { other "a repeater chain of 32" }
}

# A source of scan_source as text.
proc source_text { source } {
  lassign $source kind object pin
  switch -- $kind {
    flop    { return "flop [name_of $object]" }
    block   { return "[name_of $object]/$pin" }
    port    { return "port $object" }
    default { return $object }
  }
}
