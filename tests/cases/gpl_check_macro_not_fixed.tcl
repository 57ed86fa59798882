[[ord::get_db_block] findInst u_payload_store.u_low.u_macro] setPlacementStatus PLACED
