# =====================================================================
# supply_netlist.tcl
# Power-aware netlist of a routed level
# =====================================================================

read_db $::env(SUPPLY_LAYOUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Rails from the UPF
# ---------------------------------------------------------------------

# The UPF is read with its commands stubbed, keeping only the domains,
# their elements and their primary supplies.
set domains [dict create]
set design_top ""
proc set_design_top { name } { set ::design_top $name }
proc create_power_domain { name args } {
  dict set ::domains $name elements [expr { "-elements" in $args ? [lindex $args [lsearch $args -elements]+1] : {} }]
  dict set ::domains $name scope [expr { "-include_scope" in $args }]
}
proc set_domain_supply_net { name args } {
  dict set ::domains $name power [lindex $args [lsearch $args -primary_power_net]+1]
  dict set ::domains $name ground [lindex $args [lsearch $args -primary_ground_net]+1]
}
foreach command { upf_version create_supply_port create_supply_net connect_supply_net add_port_state
                  create_pst add_pst_state set_isolation } {
  proc $command { args } {}
}
source $::env(SUPPLY_UPF)

# At the UPF's top each instance takes the rails of the domain that
# names it, else of the domain that includes the scope. A hardened level
# is one domain (SUPPLY_DOMAIN), whose primary supplies enter at the
# level's own supply ports, so there every cell is held to those ports.
set level_domain $::env(SUPPLY_DOMAIN)
if { [$block getName] eq $design_top } {
  set level_domain ""
  dict for { name domain } $domains {
    if { [dict get $domain scope] } {
      set scope_domain $name
    }
  }
} else {
  if { ![dict exists $domains $level_domain] } {
    error "[$block getName] is not the UPF's top, and no domain $level_domain is in the UPF"
  }
  foreach type { POWER GROUND } {
    set ports [lmap bterm [$block getBTerms] { expr { [$bterm getSigType] eq $type ? [$bterm getName] : [continue] } }]
    if { [llength $ports] != 1 } {
      error "[$block getName] has [llength $ports] $type ports, where one was expected"
    }
    set level_port($type) [lindex $ports 0]
  }
  set upf_supply($level_port(POWER)) [dict get $domains $level_domain power]
  set upf_supply($level_port(GROUND)) [dict get $domains $level_domain ground]
}

proc rails_of { name } {
  if { $::level_domain ne "" } {
    return [list $::level_port(POWER) $::level_port(GROUND)]
  }
  dict for { domain fields } $::domains {
    foreach element [dict get $fields elements] {
      if { $name eq $element || [string match "$element/*" $name] } {
        return [list [dict get $fields power] [dict get $fields ground]]
      }
    }
  }
  set fields [dict get $::domains $::scope_domain]
  return [list [dict get $fields power] [dict get $fields ground]]
}

# ---------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------

set counts [dict create]
set faults {}
foreach inst [$block getInsts] {
  lassign [rails_of [$inst getName]] power ground
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    set expected [expr { $type eq "POWER" ? $power : $ground }]
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $net eq "NULL" } {
      lappend faults "$pin is unconnected, where $expected was expected"
    } elseif { [$net getName] ne $expected } {
      lappend faults "$pin is on [$net getName], where $expected was expected"
    } else {
      dict incr counts [list $expected [expr { [[$inst getMaster] isBlock] ? "macros" : "cells" }]]
    }
  }
}

set channel [open $::env(SUPPLY_REPORT) w]
puts $channel "net,upf_supply,kind,pins"
foreach key [lsort [dict keys $counts]] {
  lassign $key net kind
  set supply [expr { [info exists upf_supply($net)] ? $upf_supply($net) : $net }]
  puts $channel "$net,$supply,$kind,[dict get $counts $key]"
}
puts $channel "wrong,-,all,[llength $faults]"
close $channel

foreach fault [lrange $faults 0 19] {
  puts "supply pin: $fault"
}
if { [llength $faults] } {
  error "[llength $faults] supply pins are not on their UPF rails"
}
puts "supply pins: [join [lmap key [lsort [dict keys $counts]] { format "%s %s %d" {*}$key [dict get $counts $key] }] {, }]"

# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

# Fill, tap and decap cells have no signal pin and no model, so they are
# left out, as in the final netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  if { [llength [lmap mterm [$master getMTerms] { expr { [$mterm getSigType] in { POWER GROUND } ? [continue] : 1 } }]] == 0 } {
    lappend physical [$master getName]
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)
