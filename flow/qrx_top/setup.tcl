set block qrx_top
set platform asap7
set build_dir build/$block
set sdc_file constraints/$block.sdc

# PARTITION VIEWS
# The partition's flow writes its abstract and one timing view per corner.
set partition qrx_pipe
set partition_dir build/$partition
set partition_lef $partition_dir/$partition.lef
set partition_count 8

# FLOORPLAN
# The die follows the partition's abstract: the partitions stacked one
# channel apart, a strip north and south, and a port strip west and east.
# The channel is drawn under the limit, since placing the partitions on
# their pins' tracks can move each one by up to 0.2 um.
set die_margin 0.54                   ;# die to core on every side
set port_strip_width 10.0             ;# west and east port buffers
set south_strip_height 24.0           ;# and the north strip
set channel_width 11.8
set channel_limit 12.0
set mirrored_pipes {0 1 2 3}          ;# MX, pin edge facing south

# Miss link lanes of pipes 0 to 6: pipe, then the lane's centre as a share
# of the partition width from its west edge. The lanes lie side by side from
# a third of the width to the partitions' miss pins (0.64 to 0.85), so that
# the links spread over the M7 west of the pins.
set miss_lanes {0 0.379 1 0.439 2 0.499 3 0.559 4 0.619 5 0.678 6 0.738}
set miss_lane_share 0.06
set miss_bits 98                      ;# one entry of a slice's miss queue

# Room in the south strip for the command input and ready registers, their
# port buffers and the repeaters to the hub that the ECO revision adds.
set eco_room_width 80.0
set eco_room_height 6.0
# Clock leaves and scan enable buffers that the base builds in the room. Each
# clocks room_base_sinks registers of the base and takes room_spare_sinks of
# the 96 moved registers in the ECO.
set eco_moved_registers u_cmd_port.*
set eco_room_leaves 6
set room_base_sinks 4
set room_spare_sinks 16
set room_leaf_buffer BUFx8_ASAP7_75t_R
set room_enable_buffer BUFx4f_ASAP7_75t_R

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set edge_pin_layers {M4 M6}           ;# west and east edges
set north_pin_layers {M5}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 10.8
set m7_pair_spacing 0.216             ;# VDD to VSS strap of a pair
# Sign-off's worst static drop lies at the partitions, whose current M8 takes
# sideways to the nearest bump column. M8 holds no signals, so its straps are
# at twice the first density, one micron apart as wide metal must be.
set m8_width 1.76
set m8_pitch 5.6
set m9_width 1.98                     ;# the kit allows M9 at most 2 um wide
set m9_straps 3                       ;# straps under each bump's pad
set m9_strap_pitch 5.6
set bump_pitch 50.0                   ;# per rail, each way
set bump_pad 15.0
set vdd_bump_x 12.5                   ;# first VDD bump column; VSS is half a pitch east
set bump_y 10.0                       ;# first VDD bump row; VSS is half a pitch north
set supply_volts 0.63

# PLACEMENT
set place_density 0.70                ;# the north strip holds about 34% of its area in cells
set place_bins 256                    ;# bins of 3.6 um in y, so a 12 um channel spans three
set setup_margin 10
set port_buffer BUFx4_ASAP7_75t_R
set repeater_rounds 20               ;# passes that lay placement's repeaters straight
set route_adjustment 0.25
# Slew kept in hand by the repair on the global routes. The first routed top
# ended 17% over the limit on a 232 um wire between two channels and on the
# scan enables of the clock gate copies.
set slew_margin 20                    ;# percent of each slew limit
set max_wire_length 150               ;# um; a channel pitch and a third, so no wire skips a channel
# Over the partitions M7 carries straight wires with no pin below them, so
# the router can fill nearly every track that the straps leave.
set top_layer_adjustment 0.10

# CLOCK TREE
set trunk_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set delay_buffer BUFx2_ASAP7_75t_R
set trim_driver_sizes {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set padding_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set leaf_cluster 16
set gated_group 16                    ;# registers behind one clock gate copy
set gate_cell ICGx4_ASAP7_75t_R
set gated_span 20.0                   ;# um in x behind one clock gate copy
set leaf_skew 15
set hold_margin 5
# Hold kept in hand by the repair on the routes. Sign-off's extraction read
# the ports' feedthroughs into the partitions 8 ps worse at FF than the
# router's did (-2.7 ps where the router saw +5.3 ps).
set route_hold_margin 15
set route_max_slew 256                ;# ps, the kit's 320 ps less the slew margin

# SCAN
set core_chains {}
for {set chain 80} {$chain < 95} {incr chain} { lappend core_chains $chain }
set ring_chain 95
set chain_limit 1000

# LIBRARIES
# The cell and macro libraries of the kit, then the partition's abstract and
# its timing view of each corner.
proc read_top_libraries {{corners {}}} {
    read_libraries $corners
    read_lef $::partition_lef
    if {![llength $corners]} { set corners [lindex $::corner_names 0] }
    if {[llength $corners] == 1} {
        read_liberty $::partition_dir/${::partition}_$corners.lib
    } else {
        foreach corner $corners { read_liberty -corner $corner $::partition_dir/${::partition}_$corner.lib }
    }
}

proc load_top_stage {stage {corners {}}} {
    read_top_libraries $corners
    read_db [stage_path $stage odb]
}

# PARTITIONS AND CHANNELS
proc partition_box {index} {
    set inst [[ord::get_db_block] findInst u_pipe$index]
    if {$inst eq "NULL"} { error "no partition u_pipe$index" }
    return [$inst getBBox]
}

# The channel that the pin edge of a pipe faces, in database units
proc facing_channel {index} {
    set core [[ord::get_db_block] getCoreArea]
    set box [partition_box $index]
    if {[[[ord::get_db_block] findInst u_pipe$index] getOrient] eq "MX"} {
        set top [$box yMin]
        set bottom [expr {$index == 0 ? [$core yMin] : [[partition_box [expr {$index - 1}]] yMax]}]
    } else {
        set bottom [$box yMax]
        set top [expr {$index == $::partition_count - 1 ? [$core yMax] : [[partition_box [expr {$index + 1}]] yMin]}]
    }
    list [$box xMin] $bottom [$box xMax] $top
}
