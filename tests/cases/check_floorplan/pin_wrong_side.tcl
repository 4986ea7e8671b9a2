# stage: placement, fails: pins
set bpin [lindex [[$block findBTerm {scan_in[0]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer 0 100000 24 100024
