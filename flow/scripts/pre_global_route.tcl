# Repair at global route aims at this stage's own setup margin.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# CLOCK LAYERS
# The clock tree was estimated on these layers, so its routes are held to them.
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
}
