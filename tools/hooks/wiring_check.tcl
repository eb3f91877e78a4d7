# opens, dead ends and rings by metal alone, counted by the router's own check
set wiring_faults [check_wiring -verbose]
