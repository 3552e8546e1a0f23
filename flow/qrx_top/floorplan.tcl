source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

read_top_libraries
read_verilog $build_dir/synth.v
link_design $block
read_constraints

# DIE AND ROWS
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partition_pitch [expr {$partition_height + $channel_width}]
set die_width [expr {$site_width * ceil(($partition_width + 2 * $port_strip_width) / $site_width)}]
set die_height [expr {$row_height * ceil((2 * $south_strip_height + $partition_count * $partition_height
    + ($partition_count - 1) * $channel_width) / $row_height)}]
puts [format "DIE %.3f x %.3f um for partitions of %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Stacked south to north by pipe index, one channel apart. Pipes 0 to 3 are
# mirrored so that the pin edge of every pipe faces a channel of its own and
# channel 3/4 faces none.
set pipes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    if {![regexp {u_pipe(\d+)$} [$inst getName] -> index]} { error "partition [$inst getName] has no pipe index" }
    dict set pipes $index $inst
}
if {[dict size $pipes] != $partition_count} { error "found [dict size $pipes] partitions, not $partition_count" }

foreach index [lsort -integer [dict keys $pipes]] {
    set inst [dict get $pipes $index]
    set orient [expr {$index in $mirrored_pipes ? "MX" : "R0"}]
    set y [expr {$south_strip_height + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $port_strip_width $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "PARTITION %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ROUTING OVER PARTITIONS
# M7 is the only layer of the top over a partition, whatever the partition's
# abstract leaves open below it. The blockage stops short of the edges so
# that wires still reach the pins there.
set inset [dbu 0.3]
dict for {index inst} $pipes {
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0.5 -halo_width_y [expr {2 * $row_height}]

# SCAN FLOPS
# The swap makes new flop instances, so it comes before the regions that
# hold them.
source flow/qrx_top/scan.tcl
swap_scan_flops

# REGIONS
source flow/qrx_top/regions.tcl

# PINS
source flow/qrx_top/pins.tcl

# POWER GRID
source flow/qrx_top/grid.tcl

save_stage floorplan
report_stage floorplan
