set block [ord::get_db_block]
[[$block findInst u_core_5] findITerm CLK] connect [$block findNet lane_gclk]
