# Placement repairs setup to its own margin; the stock flow repairs none here.
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
repair_timing_helper -setup
