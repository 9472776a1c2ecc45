# ============================================================================
# settings.tcl
# Offset ECO: the derivative's settings and the ECO's routing layers
# ============================================================================

source flow/szd_top_2x2/settings.tcl

# The ECO's nets are routed below Metal5, so that Metal5 and both top metals
# stay as released. A net with a pin only on Metal5 (u_band3's chain address
# bit 5) gets a second pass that may use Metal5 too.
set eco_route_layers Metal1-Metal4
set eco_upper_layers Metal1-Metal5
