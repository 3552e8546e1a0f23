# Datagrams enter on the west edge and leave on the east edge, payload above
# descriptors. Everything else is on the north edge: commands over the west
# half where the insert engine sits, clock and reset in the middle, register
# bus, misses and events over the east half where the batcher sits, and each
# scan pair above the strip of the chain it serves.
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set corner 2.0

# WEST EDGE
place_edge_pins {in_tvalid in_tready in_tlast in_tkeep* in_tdata*} west $edge_pin_layers \
    [expr {0.1 * $height}] [expr {0.9 * $height}]

# EAST EDGE
place_edge_pins {out_tvalid out_tready out_tlast out_tuser* out_tkeep* out_tdata*} east $edge_pin_layers \
    [expr {0.42 * $height}] [expr {$height - $corner}]
place_edge_pins {desc_tvalid desc_tready desc_tlast desc_tdata*} east $edge_pin_layers \
    $corner [expr {0.40 * $height}]

# NORTH EDGE
set scan_positions {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set middle [expr {($chain + 0.5) * $width / $scan_chains}]
    place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] north $north_pin_layers [expr {$middle - 0.3}] [expr {$middle + 0.3}]
    lappend scan_positions $middle
}
set middle [expr {$width / 2}]
place_edge_pins {cmd_valid cmd_opcode* cmd_data* cmd_credit} north $north_pin_layers $corner [expr {$middle - 4}] $scan_positions
place_edge_pins {scan_en rst_n clk} north $north_pin_layers [expr {$middle - 3}] [expr {$middle + 3}] $scan_positions
place_edge_pins {reg_valid reg_write reg_addr* reg_wdata* reg_rvalid reg_rdata*} north $north_pin_layers \
    [expr {$middle + 4}] [expr {0.64 * $width}] $scan_positions
place_edge_pins {miss_valid miss_data*} north $north_pin_layers [expr {0.64 * $width}] [expr {0.85 * $width}] $scan_positions
place_edge_pins {evt_*} north $north_pin_layers [expr {0.85 * $width}] [expr {$width - $corner}] $scan_positions
