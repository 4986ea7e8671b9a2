# stage: floorplan, fails: m6_reservation:bands
set m6 [[ord::get_db_tech] findLayer M6]
set bands [lsearch -all -inline -index 0 [lmap obstruction [$block getObstructions] {list [[$obstruction getBBox] getTechLayer] $obstruction}] $m6]
odb::dbObstruction_destroy [lindex $bands 10 1]
