check_routability -report_file $::env(ROUTE_DIR)/congestion.rpt > $::env(ROUTE_DIR)/routability.rpt
