scan_hold_on
global_route -start_incremental
pad_scan_hold $::env(SCAN_HOLD_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) -global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
