# The changed nets keep to the ECO's layers, wires that they already have aside. Antennas are cured
# by metal bridges alone, since the router would otherwise add cells, and without timing, which the
# scratch session does not load.
set_net_routing -layers $::env(ECO_LAYERS) [dict keys $::changed]
set route_options {-bridge_antennas -no_timing}
