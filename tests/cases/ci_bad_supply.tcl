# Writes a copy of a placed database with one supply fault, for the CI supply check to fail on.
# BAD_CASE: sram_pin, sram_grid, lane_grid or placed_buffer.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set sram [$block findInst {u_page_control/pages\[0\].banks\[0\].u_bank/u_sram}]
set lane [$block findInst {lanes\[1\].u_lane}]

# GRID VIAS ON AN INSTANCE'S PINS
proc remove_pin_vias {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set removed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach shape [$iterm getGeometries] {
        set rect [lindex $shape 1]
        if {[$sbox xMin] < [$rect xMax] && [$rect xMin] < [$sbox xMax] && [$sbox yMin] < [$rect yMax] && [$rect yMin] < [$sbox yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
  puts "[$inst getName]/$pin: $removed grid vias removed"
}

switch $::env(BAD_CASE) {
  sram_pin {
    [$sram findITerm VDD] disconnect
    puts "[$sram getName]/VDD disconnected"
  }
  sram_grid {
    remove_pin_vias $sram VDD
  }
  lane_grid {
    remove_pin_vias $lane VSS
  }
  placed_buffer {
    foreach inst [$block getInsts] {
      if {[string match place* [$inst getName]]} break
    }
    [$inst findITerm VSS] disconnect
    puts "[$inst getName]/VSS disconnected"
  }
  default {
    error "unknown BAD_CASE $::env(BAD_CASE)"
  }
}
write_db $::env(BAD_OUT)
