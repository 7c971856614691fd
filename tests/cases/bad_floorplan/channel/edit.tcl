set lane [[ord::get_db_block] findInst u_lane3]
$lane setPlacementStatus PLACED
place_inst -name u_lane3 -location {178.24 4} -orientation R0 -status FIRM
