# =====================================================================
# top_utilization.tcl
# Six thousand large buffers added to the top
# =====================================================================

set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set box [$block getCoreArea]
for { set index 0 } { $index < 6000 } { incr index } {
  set inst [odb::dbInst_create $block $master "fault_buffer_$index"]
  $inst setLocation [$box xCenter] [$box yMax]
  $inst setPlacementStatus PLACED
}
