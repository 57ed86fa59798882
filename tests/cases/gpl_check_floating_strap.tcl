# a piece of VDD strap on M5 in the west margin, clear of the grid
set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M5] 300 60000 516 62000 STRIPE
