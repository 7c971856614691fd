# partitions in a row along the south edge
place_inst -name u_lane0 -location {10 4} -orientation R0 -status FIRM
place_inst -name u_lane1 -location {64.08 4} -orientation R0 -status FIRM
place_inst -name u_lane2 -location {118.16 4} -orientation R0 -status FIRM
place_inst -name u_lane3 -location {172.24 4} -orientation R0 -status FIRM

# corner-turn memories north of their lane, pins to the west
place_macro -macro_name u_ct0_0 -location {16 36} -orientation R0
place_macro -macro_name u_ct0_1 -location {30 36} -orientation R0
place_macro -macro_name u_ct0_2 -location {44 36} -orientation R0
place_macro -macro_name u_ct1_0 -location {70 36} -orientation R0
place_macro -macro_name u_ct1_1 -location {84 36} -orientation R0
place_macro -macro_name u_ct1_2 -location {98 36} -orientation R0
place_macro -macro_name u_ct2_0 -location {124 36} -orientation R0
place_macro -macro_name u_ct2_1 -location {138 36} -orientation R0
place_macro -macro_name u_ct2_2 -location {152 36} -orientation R0
place_macro -macro_name u_ct3_0 -location {178 36} -orientation R0
place_macro -macro_name u_ct3_1 -location {192 36} -orientation R0
place_macro -macro_name u_ct3_2 -location {206 36} -orientation R0

# coefficient pair and kernel at the centre
place_macro -macro_name u_coef0 -location {66 62} -orientation MY
place_macro -macro_name u_kernel -location {106 62} -orientation R0
place_macro -macro_name u_coef1 -location {132 62} -orientation R0
