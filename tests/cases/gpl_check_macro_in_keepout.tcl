# a fixed macro can't be moved, so it is released and fixed again
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set macro [$block findInst u_payload_store.u_high.u_macro]
$macro setPlacementStatus PLACED
$macro setLocation [$keepout xMin] [$keepout yMin]
$macro setPlacementStatus FIRM
