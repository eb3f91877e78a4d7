# the router's own extraction, priced for timing from the platform's rules
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
