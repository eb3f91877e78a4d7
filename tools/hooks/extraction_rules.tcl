# the router's estimates follow the platform's extraction rules from here on
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
