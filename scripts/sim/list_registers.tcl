# =====================================================================
# list_registers.tcl
# Register references of one RTL level, for the harnesses
# =====================================================================

# yosys -c list_registers.tcl, with REGISTER_TOP, REGISTER_FILES,
# REGISTER_BLACKBOXES, REGISTER_MACRO and REGISTER_OUTPUT set.

set top        $::env(REGISTER_TOP)
set output     $::env(REGISTER_OUTPUT)
set macro      $::env(REGISTER_MACRO)
set blackboxes {}
foreach name $::env(REGISTER_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $name
}

# ---------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------

# The ordering table reads a signal above its declaration, which the
# simulators accept and the default front end refuses.
yosys read_slang {*}$::env(REGISTER_FILES) --top $top --allow-use-before-declare {*}$blackboxes
yosys proc
yosys flatten
yosys opt_clean

# ---------------------------------------------------------------------
# Register outputs
# ---------------------------------------------------------------------

set listing $output.select
yosys tee -q -o $listing select -list t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$dlatch %co:+\[Q\] w:* %i
set memories $output.memories
yosys tee -q -o $memories select -list t:\$mem* t:\$memrd* t:\$memwr*

set handle [open $memories]
set memory_text [string trim [read $handle]]
close $handle
if { $memory_text ne "" } {
  error "list_registers: memories are not listed: $memory_text"
}

# Each name becomes a reference below the instance of the level. The
# front end prefixes register wires with \$driver\$.
set handle [open $listing]
set names {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  if { ![regsub "^$top/" $line {} name] } {
    error "list_registers: '$line' is not in $top"
  }
  regsub {^\$driver\$} $name {} name
  set part {[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])*}
  if { ![regexp "^${part}(\\.${part})*\$" $name] } {
    error "list_registers: '$name' is not a plain hierarchical name"
  }
  lappend names $name
}
close $handle
if { [llength $names] == 0 } {
  error "list_registers: no register found in $top"
}

set handle [open $output w]
puts $handle "// $top: [llength $names] registers, listed from its RTL"
foreach name [lsort $names] {
  puts $handle "`$macro\($name\)"
}
close $handle
puts "list_registers: [llength $names] registers of $top in $output"
