place_inst -name u_top_4 -location {82.5 40} -status PLACED
