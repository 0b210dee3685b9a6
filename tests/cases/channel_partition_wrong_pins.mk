# Channel partition settings with the inner pin zone moved over the keep-out of the west placements

export MAX_UTILIZATION_PCT = 52
export PIN_ZONE_X = 290 460
export CLOCK_PIN_X = 375
export SRAM_CHANNEL_UM = 90
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_TOP_LAYER = TopMetal1
export SCAN_CHAINS = 4
