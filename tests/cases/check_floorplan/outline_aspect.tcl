# stage: floorplan, fails: outline:aspect
set core [$block getCoreArea]
set wide [odb::Rect]
$wide init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dx]}]
$block setCoreArea $wide
