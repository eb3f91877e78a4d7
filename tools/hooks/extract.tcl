# the router's own extraction, for the timer only
extract_parasitics -for_timing
