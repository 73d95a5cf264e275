# REPAIR PRICES
# laypnr's timing repair stops where a step gains less period than its area
# costs at the design's price (RSZ-9933), 1.2% of area for 1% of the period by
# default. With the outline frozen, cell area counts for little here, so the
# repair on global routes takes the price that the settings give.
set_opt_config -area_per_period $repair_area_per_period
