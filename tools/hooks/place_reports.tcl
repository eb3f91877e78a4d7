check_routability -report_file $::env(PLACE_DIR)/congestion.rpt > $::env(PLACE_DIR)/routability.rpt
report_failing_paths -format tsv -slack_max 60 -max_count 200 -file $::env(PLACE_DIR)/late_registers.tsv
