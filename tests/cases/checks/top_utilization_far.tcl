# =====================================================================
# top_utilization_far.tcl
# Twelve thousand large buffers added to the top
# =====================================================================

# The case top_utilization, with 6,000 such buffers, took the top of
# release 1.0 over the band, but not that of release 1.1, whose content
# fell from 53.0% to 51.4% of the core. That case stays as it was;
# this one adds about 3,850 um2, over four points at either release.
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set box [$block getCoreArea]
for { set index 0 } { $index < 12000 } { incr index } {
  set inst [odb::dbInst_create $block $master "fault_buffer_$index"]
  $inst setLocation [$box xCenter] [$box yMax]
  $inst setPlacementStatus PLACED
}
