source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $block
read_constraints

# PROJECTED AREA
# Final standard cells are the synthesis area with every flop swapped to its
# scan twin and room for the SRAM hold buffers, grown for the repairs, tree
# and buffers that routing brings.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set synthesis_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area [$master getName]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match *clk $term]} { incr macro_inputs }
        }
    } else {
        set synthesis_area [expr {$synthesis_area + $area}]
    }
}
set flop_count [llength [flops]]
set scan_area [expr {$flop_count * ([master_area ${scan_flop_master}_ASAP7_75t_R] - [master_area ${plain_flop_master}_ASAP7_75t_R])}]
set hold_area [expr {$macro_inputs * $hold_buffers_per_input * [master_area $hold_buffer_master]}]
set final_cell_area [expr {($synthesis_area + $scan_area + $hold_area) * (1 + $growth_to_route)}]
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]
set core_width [expr {$site_width * ceil(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
puts [format "PROJECTION synthesis %.0f um2, %d flops to scan %.0f, hold buffers for %d SRAM inputs %.0f, growth %.0f%%" \
    $synthesis_area $flop_count $scan_area $macro_inputs $hold_area [expr {100 * $growth_to_route}]]
puts [format "PROJECTION final cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%: %.2f x %.2f um" \
    $final_cell_area $macro_area $core_area [expr {100 * $target_utilization}] $core_width $core_height]

# DIE AND ROWS
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# West to east: west region, u_key0 with pins east, lookup region, u_key1
# with pins west back to back with u_res0 over u_res1 with pins east, and the
# east region with u_rec. The key columns are centred, with the rest of the
# height above and below them for the delay line.
set key0 [macro_of $key0_pattern]
set key1 [macro_of $key1_pattern]
set res0 [macro_of $res0_pattern]
set res1 [macro_of $res1_pattern]
set rec [macro_of $rec_pattern]
set key_width [microns [[$key0 getMaster] getWidth]]
set key_height [microns [[$key0 getMaster] getHeight]]
set res_height [microns [[$res0 getMaster] getHeight]]
set rec_width [microns [[$rec getMaster] getWidth]]

set logic_width [expr {$core_width - 3 * $key_width - 4 * $macro_halo}]
set share_total [tcl::mathop::+ {*}[dict values $region_shares]]
set west_region_width [expr {$site_width * round($logic_width * [dict get $region_shares west] / $share_total / $site_width)}]
set lookup_region_width [expr {$site_width * round($logic_width * [dict get $region_shares lookup] / $share_total / $site_width)}]

set column_bottom [expr {$die_margin + $row_height * round(($core_height - $key_height) / 2 / $row_height)}]
set key0_x [expr {$die_margin + $west_region_width + $macro_halo}]
set key1_x [expr {$key0_x + $key_width + 2 * $macro_halo + $lookup_region_width}]
set result_x [expr {$key1_x + $key_width}]
set east_region_width [expr {$die_margin + $core_width - $result_x - $key_width - $macro_halo}]
set rec_x [expr {$die_margin + $core_width - $rec_to_east_edge - $rec_width}]

place_macro -macro_name [$key0 getName] -location [list $key0_x $column_bottom] -orientation MY
place_macro -macro_name [$key1 getName] -location [list $key1_x $column_bottom] -orientation R0
place_macro -macro_name [$res1 getName] -location [list $result_x $column_bottom] -orientation MY
place_macro -macro_name [$res0 getName] -location [list $result_x [expr {$column_bottom + $res_height + $result_gap}]] -orientation MY
place_macro -macro_name [$rec getName] -location [list $rec_x $column_bottom] -orientation MY
foreach macro [list $key0 $key1 $res0 $res1 $rec] { $macro setPlacementStatus FIRM }
puts [format "REGIONS west %.2f, lookup %.2f, east %.2f um" $west_region_width $lookup_region_width $east_region_width]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_row_halo

# KEEP-OUTS
# The strip in front of each SRAM pin edge is kept mostly free of other logic,
# so that the hold buffers of the SRAM inputs can stand beside the pins.
proc pin_strip {inst} {
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] eq "R0"}]
    set x [expr {$west ? [microns [$box xMin]] - $::pin_strip_width : [microns [$box xMax]]}]
    create_blockage -region [list $x [microns [$box yMin]] [expr {$x + $::pin_strip_width}] [microns [$box yMax]]] \
        -max_density $::pin_strip_density
}
foreach macro [list $key0 $key1 $res0 $res1 $rec] { pin_strip $macro }

# PINS
source flow/qrx_pipe/pins.tcl

# SCAN FLOPS
source flow/qrx_pipe/scan.tcl
swap_scan_flops

# POWER GRID
source flow/qrx_pipe/grid.tcl

save_stage floorplan
report_stage floorplan
