set block [ord::get_db_block]
[[$block findInst u_core_11] findITerm D] connect [$block findNet {lane_q[1]}]
