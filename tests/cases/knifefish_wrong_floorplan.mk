# Top floorplan settings with a wrong channel, keep-out and top layer

export EDGE_MARGIN_UM = 10
export STRIP_MARGIN_UM = 25
export PARTITION_CHANNEL_UM = 60
export SPINE_UM = 640
export KEEPOUT_UM = 600 400
export SRAM_CHANNEL_UM = 90
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SUPPLY_TOP_LAYER = TopMetal2
