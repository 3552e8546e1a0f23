# Datagram ports stand level with the partition pins that they feed or come
# from, on the same layer, so that each passes the port strip as one straight
# wire through its buffer. The rest go to the edges and ranges of the plan.
set block_db [ord::get_db_block]
set die [$block_db getDieArea]

# Partition pin that a datagram port faces, by name
proc partition_pin_of {port} {
    if {![regexp {^(ingress|egress)(\d+)_(desc_)?(.*)$} $port -> side index desc rest]} { return "" }
    set prefix [expr {$side eq "ingress" ? "in_" : ($desc ne "" ? "desc_" : "out_")}]
    set inst [$::block_db findInst u_pipe$index]
    set term [$inst findITerm $prefix$rest]
    if {$term eq "NULL"} { error "port $port faces no pin $prefix$rest of u_pipe$index" }
    return $term
}

proc place_facing_pins {pattern side} {
    set x [microns [expr {$side eq "west" ? [$::die xMin] : [$::die xMax]}]]
    set count 0
    foreach port [get_ports $pattern] {
        set name [get_name $port]
        set term [partition_pin_of $name]
        if {$term eq ""} continue
        set shape [lindex [[$term getMTerm] getMPins] 0]
        set layer [[[lindex [$shape getGeometry] 0] getTechLayer] getName]
        set box [$term getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [edge_pin_size $layer $side] \
            -force_to_die_boundary
        incr count
    }
    if {!$count} { error "no $side port faces a partition pin" }
    puts "PINS $count $side ports level with their partition pins"
}

# Edge ranges, in microns
proc channel_range {index} {
    lassign [facing_channel $index] x1 y1 x2 y2
    list [microns $y1] [microns $y2]
}
set middle_bottom [microns [[partition_box [expr {$partition_count / 2 - 1}]] yMax]]
set middle_top [microns [[partition_box [expr {$partition_count / 2}]] yMin]]
set middle [expr {($middle_bottom + $middle_top) / 2}]
set width [microns [$die dx]]

# WEST EDGE
place_facing_pins ingress* west
for {set index 0} {$index < $partition_count} {incr index} {
    set pipe_chains {}
    for {set chain [expr {10 * $index}]} {$chain < 10 * $index + 10} {incr chain} {
        lappend pipe_chains scan_in\[$chain\] scan_out\[$chain\]
    }
    lassign [channel_range $index] bottom top
    place_edge_pins $pipe_chains west $edge_pin_layers [expr {$bottom + 1}] [expr {$top - 1}]
}

# The core clock enters exactly at the middle of channel 3/4, with its reset
# and the scan enable beside it and the top's own core chains around them.
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -pin_size [edge_pin_size M4 west] -force_to_die_boundary
set top_chains {}
foreach chain $core_chains { lappend top_chains scan_in\[$chain\] scan_out\[$chain\] }
set half [expr {[llength $top_chains] / 2}]
place_edge_pins [concat {rst_n scan_en} [lrange $top_chains 0 [expr {$half - 1}]]] west $edge_pin_layers \
    [expr {$middle_bottom + 0.5}] [expr {$middle - 0.5}]
place_edge_pins [lrange $top_chains $half end] west $edge_pin_layers [expr {$middle + 0.5}] [expr {$middle_top - 0.5}]

# EAST EDGE
place_facing_pins egress* east

# NORTH EDGE
# Commands over the west half, then misses, then the ring with its clock,
# reset and scan chain over the east part of the strip.
place_edge_pins {cmd_valid cmd_ready cmd_data*} north $north_pin_layers \
    [expr {0.06 * $width}] [expr {0.50 * $width}]
place_edge_pins {miss_valid miss_ready miss_last miss_data*} north $north_pin_layers \
    [expr {0.52 * $width}] [expr {0.72 * $width}]
place_edge_pins [list ring_rst_n ring_in_valid ring_out_valid scan_in\[$ring_chain\] scan_out\[$ring_chain\] \
        ring_in_data* ring_out_data*] north $north_pin_layers \
    [expr {0.74 * $width}] [expr {0.94 * $width}]
place_pin -pin_name ring_clk -layer M5 -location [list [expr {0.84 * $width}] [microns [$die yMax]]] \
    -pin_size [edge_pin_size M5 north] -force_to_die_boundary
