# FINISHING PASS
if {[detailed_route_num_drvs] > 0} {
  finish_route
}

# REPAIR ON EXTRACTED WIRES
# Each round routes and extracts again, and a round that leaves timing worse is taken back.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args {-for_timing}
