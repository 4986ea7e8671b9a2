# stage: floorplan, fails: macros:placement
set macro [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] {fakeram_256x64 *}] 0 1]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[[$block getCoreArea] xMax] - 8000}] [[$macro getBBox] yMin]
