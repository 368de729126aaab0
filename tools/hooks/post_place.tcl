# The router's own estimate of congestion on the placed design, on a copy that is not kept.
check_routability -report_file $::env(REPORTS_DIR)/place_congestion.rpt
