# stage: floorplan, fails: layers
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] 10000 [$die yMin] 10544 [$die yMax] STRIPE
