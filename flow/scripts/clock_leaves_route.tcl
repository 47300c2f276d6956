read_db $::env(LEAF_DB)

# LEAF NETS ONLY
# Nets marked special are left out by the global router. The database is a scratch copy.
set handle [open $::env(LEAF_NETS)]
set leaves [dict create]
foreach name [split [string trim [read $handle]] \n] { dict set leaves $name 1 }
close $handle
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $leaves [$net getName]]} { $net setSpecial }
}

set_routing_layers -signal $::env(CLOCK_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -verbose
write_global_route_segments $::env(LEAF_SEGMENTS)
