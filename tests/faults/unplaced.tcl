# =====================================================================
# unplaced.tcl
# Synthesized netlist linked and written without a layout
# =====================================================================

# Sign-off's crossings and structure checks read only the netlist of a
# layout, so a fault in the RTL reaches them through this DEF, without a
# run of the layout flow.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

read_verilog $::env(UNPLACED_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
puts "unplaced: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_def $::env(UNPLACED_DEF)
