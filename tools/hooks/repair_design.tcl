# The scan enable is held by case analysis in the func constraints, and only this option lets the
# repair build a buffer tree on its net.
repair_design -case_ports
