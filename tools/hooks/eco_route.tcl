# Antennas are cured by metal bridges alone, since the router would otherwise add cells, and
# without timing, which the scratch session does not load.
set route_options {-bridge_antennas -no_timing}
