# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, about what M2 gives. Global route keeps
# the clock nets on M4 and above (CLOCK_ROUTING_LAYERS), so the tree is built and balanced
# against M4 for horizontal wire and M5 for vertical.
set_wire_rc -clock -layers {M4 M5}

# MACRO CLOCK PINS
# The SRAM and lane clock pins are taken off core_clk while the tree is built, because the
# tree builder would put them on its macro tree with the clock gates and balance that tree
# only loosely. The post-tree script hangs each one on a branch of its own.
set ::held_clock_pins {}
set core_clock_net [get_nets [[[[ord::get_db_block] findBTerm core_clk] getNet] getName]]
foreach pin [get_pins -of_objects $core_clock_net -filter "direction==input"] {
  if {[[[[::sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend ::held_clock_pins [get_full_name $pin]
    disconnect_pin $core_clock_net $pin
  }
}
puts "Held [llength $::held_clock_pins] macro clock pins off [get_full_name $core_clock_net]."
