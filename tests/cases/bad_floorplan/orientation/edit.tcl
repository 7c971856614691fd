[[ord::get_db_block] findInst u_ct2_0] setPlacementStatus PLACED
place_inst -name u_ct2_0 -location {124 36} -orientation MY -status LOCKED
