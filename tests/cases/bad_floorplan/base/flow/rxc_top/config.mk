export DESIGN_NAME = rxc_top
export PLATFORM = asap7

export DIE_AREA = 0 0 230 130
export CORE_AREA = 2 2 228 128
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
