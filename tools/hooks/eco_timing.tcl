# REPAIR ON EXTRACTED WIRES, ECO STAGE
# For a revision that sets ECO_SETUP_MARGIN: rounds that route and extract again, each taken back if it
# leaves timing worse, aiming at that margin above zero.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set gains {}
if {[info exists ::env(ECO_ALL_GAINS)] && $::env(ECO_ALL_GAINS) eq "1"} {
  set gains -all_gains
}
repair_routed_timing -rounds $::env(ECO_REPAIR_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args {-for_timing} {*}$gains
