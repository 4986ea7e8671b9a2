# stage: floorplan, fails: m6_reservation:free
set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] [$die xMin] [expr {$middle - 144}] [$die xMax] [expr {$middle + 144}] STRIPE
