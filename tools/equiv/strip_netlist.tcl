# =====================================================================
# strip_netlist.tcl
# Netlist copy without scan outputs and physical cells
# =====================================================================

# tclsh strip_netlist.tcl INPUT OUTPUT PORTS CELLS
#
# Each port in PORTS leaves the module's port list and stays as a wire,
# so the cells that drove it still read as written. Instances of the
# cells in CELLS (glob patterns) have no pins and no function, and go.

lassign $argv input output ports cells

set stream [open $input]
set text [read $stream]
close $stream

# The port list is the module header, up to its first ");".
set end [expr { [string first ");" $text] + 1 }]
set header [string range $text 0 $end]
set body [string range $text [expr { $end + 1 }] end]

foreach port $ports {
  set before [string map [list PORT $port] {([(,])\s*PORT\s*,}]
  set last [string map [list PORT $port] {,\s*PORT\s*\)}]
  if { ![regsub $before $header {\1} header] && ![regsub $last $header ")" header] } {
    error "$input has no port $port in its port list"
  }

  set declared [string map [list PORT $port] {(?n)^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+PORT;}]
  if { ![regsub $declared $body "\\1wire\\2 $port;" body] } {
    error "$input declares no output $port"
  }
}
set text $header$body

set lines {}
set dropped 0
foreach line [split $text \n] {
  if { [regexp {^\s*(\S+)\s+\S+\s*\(\);\s*$} $line -> cell] } {
    set drop 0
    foreach pattern $cells {
      if { [string match $pattern $cell] } {
        set drop 1
      }
    }
    if { $drop } {
      incr dropped
      continue
    }
  }
  lappend lines $line
}

set stream [open $output w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "$output: ports [join $ports {, }] made wires, $dropped instances of [join $cells {, }] dropped"
