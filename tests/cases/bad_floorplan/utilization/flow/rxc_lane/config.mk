export DESIGN_NAME = rxc_lane
export PLATFORM = asap7

export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.5
export MAX_ROUTING_LAYER = M6
