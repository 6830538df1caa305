# =====================================================================
# place_repair.tcl
# Setup repair of the placed top, clocks still ideal
# =====================================================================

# The placement's own repair buffers long nets for slew alone, which
# left the reset and sequencer command nets across the die as chains of
# small buffers (-170 ps). Setup is repaired here, ahead of the tree, so
# that placement can be judged on its timing. The stage reads the
# platform's wire values, so the level's are read again first.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Each slice's clamps are the first gates past repeaters that read its
# outputs, and the gates that drive its core_valid pins. The floorplan
# keeps them within 40 um of their isolation registers, but setup repair
# once rebuilt the cone of u_slice_1/core_rdata[8] with its clamp into a
# gate 159 um away. The clamps are therefore held as synthesis made them.
proc single_pin_cell { inst } {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { ![$master isBlock] && $inputs == 1 && $outputs == 1 }]
}

# A clamp that global placement left over its slice is legalized to the
# nearest strip, which may be the far one: in one run the south clamp of
# u_slice_1/core_rdata[8] came to rest in the north strip, 162 um from its
# isolation register. Such a clamp is first put back beside its pin.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 20.0]
set moved 0
set clamps {}
foreach slice [[ord::get_db_block] getInsts] {
  if { ![[$slice getMaster] isBlock] } {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set nets [list $net]
      while { [llength $nets] } {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { $cell eq $slice || ![$load isInputSignal] } {
            continue
          }
          if { [single_pin_cell $cell] } {
            foreach output [$cell getITerms] {
              if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
                lappend nets [$output getNet]
              }
            }
          } else {
            dict set clamps [$cell getName] 1
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [$cell getLocation] cell_x cell_y
            if { abs($cell_x - $pin_x) + abs($cell_y - $pin_y) > $reach } {
              set box [$slice getBBox]
              set y [expr { $pin_y > [$box yCenter] ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height }]
              $cell setLocation $pin_x $y
              incr moved
            }
          }
        }
      }
    } elseif { [string match core_valid* [[$iterm getMTerm] getName]] } {
      set driver [$net getFirstOutput]
      while { $driver ne "NULL" && [single_pin_cell [$driver getInst]] } {
        set input [lindex [lmap pin [[$driver getInst] getITerms] {
          expr { [$pin isInputSignal] ? $pin : [continue] } }] 0]
        set driver [[$input getNet] getFirstOutput]
      }
      if { $driver ne "NULL" } {
        dict set clamps [[$driver getInst] getName] 1
      }
    }
  }
}
set_dont_touch [get_cells [dict keys $clamps]]
puts "Clamps held for repair: [dict size $clamps], $moved put back beside their pins"
if { $moved } {
  detailed_placement
}

repair_timing_helper -setup

detailed_placement
check_placement -verbose
