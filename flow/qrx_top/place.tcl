source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl
source flow/qrx_top/scan.tcl

load_top_stage floorplan
read_constraints
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers

# Long wires of the top run west to east along the channels and north to
# south over the partitions, where M7 is the only layer, so estimates take
# M4 across and M7 along the block instead of the kit's short-wire average.
set_wire_rc -signal -layers {M4 M7}
if {[info exists ::env(PLACE_HOOK)]} { source $::env(PLACE_HOOK) }

# Reset leaves, scan_en and the hub's broadcast are buffered into trees by
# the repair below.
set_max_fanout 24 [current_design]

# The clock is ideal until the tree is built, with the slew that the tree
# will give.
set_clock_transition 20 [all_clocks]

# GLOBAL PLACEMENT
# The first pass places the flops for the chain order, and the second starts
# from it with the chains joined.
global_placement -skip_io -density $place_density -bin_grid_count $place_bins
stitch_top_chains
global_placement -timing_driven -skip_initial_place -density $place_density -bin_grid_count $place_bins
report_stage global_place

# The regions steer global placement only. The placer keeps every cell that
# is not in a region out of the regions' boxes, and the repair buffers of a
# slice's nets join none, so the regions go before the repairs.
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] eq "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend repeaters $inst }
}
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

# REPEATERS
# Every channel is some slice's region, and the placer keeps the cells of no
# region out of them, so the buffers and inverters of no region, most of them
# repeaters of timing-driven placement, end at the west ends of the channels
# and lead the links round the partitions. Each is moved to the mean of the
# pins on its nets, a few rounds over all of them, which lays a chain
# straight between its ends, and legalization then takes it to the nearest
# channel.
for {set round 0} {$round < $repeater_rounds} {incr round} {
    foreach inst $repeaters {
        set x 0
        set y 0
        set pins 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set box [$other getBBox]
                incr x [$box xCenter]
                incr y [$box yCenter]
                incr pins
            }
        }
        if {$pins} { $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}] }
    }
}
detailed_placement
puts "REPEATERS [llength $repeaters] buffers and inverters of no region laid between their pins"

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer
detailed_placement

# PORT STRIPS
# Beside the partitions the port strips hold the port buffers and the gates
# on port nets alone. Global placement leaves the gates between regions
# there, since the regions keep them out of the channels, and repair would
# then buffer the north-south buses beside them and route them through the
# strips instead of over the partitions' M7. Each strip is fenced with its
# port cells, so that the other cells and the repair buffers go to the
# channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_cells {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 2} continue
    foreach term [$net getITerms] {
        set inst [$term getInst]
        dict set port_cells $inst 1
        foreach other [$inst getITerms] {
            set far [$other getNet]
            if {$far eq "NULL" || [$far getSigType] ne "SIGNAL" || [llength [$far getITerms]] > 2} continue
            foreach next [$far getITerms] { dict set port_cells [$next getInst] 1 }
        }
    }
}

set fenced 0
for {set index 0} {$index < $partition_count} {incr index} {
    set box [partition_box $index]
    foreach {side left right} [list west [$core xMin] [$box xMin] east [$box xMax] [$core xMax]] {
        set region [odb::dbRegion_create $block strip_${side}_$index]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
        foreach inst [dict keys $port_cells] {
            set centre [$inst getBBox]
            if {[$inst isFixed] || [$centre xCenter] < $left || [$centre xCenter] > $right
                || [$centre yCenter] < [$box yMin] || [$centre yCenter] > [$box yMax]} continue
            $region addInst $inst
            incr fenced
        }
    }
}
detailed_placement
puts "PORT STRIPS $fenced port cells fenced beside the partitions"

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path place paths]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path place limits]
report_design_area
save_stage place
report_stage place

# CONGESTION
# A global route of the placed top, for its overflow and congestion map
# only. It is not saved, since the clock tree comes first.
set_global_routing_layer_adjustment M2-M7 $route_adjustment
set_global_routing_layer_adjustment M7 $top_layer_adjustment
global_route -allow_congestion -congestion_report_file [stage_path place congestion]
