# =====================================================================
# outline_ratio.tcl
# Outline widened to 2.8:1
# =====================================================================

set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr { [$die xMin] + 28 * [$die dy] / 10 }] [$die yMax]
$block setDieArea $outline
