# half a row up
set block [ord::get_db_block]
set macro [$block findInst u_payload_store.u_low.u_macro]
set box [$macro getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$macro setPlacementStatus PLACED
$macro setLocation [$box xMin] [expr {[$box yMin] + $row_height / 2}]
$macro setPlacementStatus FIRM
