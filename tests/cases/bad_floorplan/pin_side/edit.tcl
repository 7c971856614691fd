place_pin -pin_name lane_valid -layer M5 -location {30 23.04} -pin_size {0.024 0.24}
