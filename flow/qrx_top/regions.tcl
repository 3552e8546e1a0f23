# Top cells are held by module in the strip or channel that their plan gives,
# by regions that steer global placement and are dropped before the repairs.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]

# Makes an inclusive region over a box in database units and puts in it
# every instance whose name starts with one of the module paths and that no
# earlier region holds. Names are compared without the escapes that the
# netlist puts before brackets.
proc make_region {name box modules} {
    set region [odb::dbRegion_create $::block_db $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set count 0
    foreach inst [$::block_db getInsts] {
        if {[$inst getRegion] ne "NULL"} continue
        set path [string map {\\ {}} [$inst getName]]
        foreach module $modules {
            if {[string first $module $path] == 0 && [string index $path [string length $module]] in {. / $}} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} { error "region $name: no instance of [join $modules {, }]" }
    puts [format "REGION %-8s %5d cells, %.2f %.2f to %.2f %.2f" $name $count \
        {*}[lmap value $box { microns $value }]]
}

# MODULES BY REGION
# The core reset keeps its synchronizer and sequence flops in the middle
# channel, and its leaves go to the regions that they drive (below).
set middle_modules {u_hub u_core_reset.u_sync u_core_reset.open_copy u_core_reset.leaf_copy}
set north_modules {u_cmd_port u_miss_merge u_reg_master u_ring_station u_ring_reset}

# MISS LINK LANES
# Every pipe has its miss pins over the same part of its width, so the miss
# links would all run north beside the east strip and overflow the M7 above
# the partitions there. Each link gets a lane of its own instead. The head
# entry of the slice's miss queue and the link register stand in the lane
# in the slice's channel, so that the link turns into its lane at the start,
# where the channel has room, and then runs straight north, through its
# register stage in channel 3/4 for pipes 0 to 3. The queues in the north strip stay free, since a
# lane there pushes slice 7 off its pipe's pins.
set partition_left [[partition_box 0] xMin]
set partition_span [expr {[[partition_box 0] xMax] - $partition_left}]
set middle_bottom [[partition_box [expr {$partition_count / 2 - 1}]] yMax]
set middle_top [[partition_box [expr {$partition_count / 2}]] yMin]
foreach {pipe centre} $miss_lanes {
    set left [expr {$partition_left + round(($centre - $miss_lane_share / 2) * $partition_span)}]
    set right [expr {$partition_left + round(($centre + $miss_lane_share / 2) * $partition_span)}]
    lassign [facing_channel $pipe] x1 bottom x2 top
    set slice g_slice\[$pipe\].u_slice
    set fifo $slice.u_miss_fifo
    set modules [list $fifo.g_entry\[0\] $slice.link_valid $slice.link_last]
    for {set bit 0} {$bit < $miss_bits} {incr bit} { lappend modules $fifo.entry\[$bit\] }
    for {set bit 0} {$bit < $miss_bits / 2} {incr bit} { lappend modules $slice.link_data\[$bit\] }
    make_region head$pipe [list $left $bottom $right $top] $modules
    if {$pipe < $partition_count / 2} {
        make_region link$pipe [list $left $middle_bottom $right $middle_top] \
            [list g_slice\[$pipe\].u_link_forward g_slice\[$pipe\].u_link_credit]
    }
}

# SLICES
for {set index 0} {$index < $partition_count} {incr index} {
    set modules [list g_slice\[$index\].u_slice]
    if {$index == $partition_count - 1} { set modules [concat $modules $north_modules] }
    make_region channel$index [facing_channel $index] $modules
}

# MIDDLE CHANNEL
set middle_south [partition_box [expr {$partition_count / 2 - 1}]]
set middle_north [partition_box [expr {$partition_count / 2}]]
make_region middle [list [$middle_south xMin] [$middle_south yMax] [$middle_south xMax] [$middle_north yMin]] $middle_modules

# Region name of an instance, empty for none
proc region_of {inst} {
    set region [$inst getRegion]
    expr {$region eq "NULL" ? "" : [$region getName]}
}

# RESET LEAVES
# Each core reset leaf drives one region only. It sits in the region that
# holds most of the registers within three gates of it, so that the long
# wire is the single one from the synchronizer and not the leaf's fanout.
proc fanout_regions {inst depth} {
    set votes {}
    set front [list $inst]
    set seen [dict create $inst 1]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach cell $front {
            foreach term [$cell getITerms] {
                if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                foreach load [[$term getNet] getITerms] {
                    set other [$load getInst]
                    if {![$load isInputSignal] || [dict exists $seen $other]} continue
                    dict set seen $other 1
                    set name [region_of $other]
                    if {$name ne ""} { dict incr votes $name } else { lappend next $other }
                }
            }
        }
        set front $next
    }
    return $votes
}

foreach inst [$block_db getInsts] {
    if {![string match {u_core_reset.reset_n*} [string map {\\ {}} [$inst getName]]]} continue
    set votes [fanout_regions $inst 3]
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {$best eq ""} { error "reset leaf [$inst getName] drives no region" }
    [$block_db findRegion $best] addInst $inst
    puts "REGION leaf [$inst getName] to $best"
}

# LOGIC BETWEEN REGISTERS
# Synthesis names only the registers by module, and the placer keeps cells
# outside a region out of its box. A gate whose neighbours lie in one region
# only joins that region, repeatedly, so that a slice's logic stays with its
# registers. On a net of more than 32 pins only the driver counts, so that
# a reset tree follows its leaf and a broadcast does not pull its readers
# into one region. Gates between regions stay free.
proc spread_regions {} {
    set free {}
    foreach inst [$::block_db getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getRegion] ne "NULL"} continue
        lappend free $inst
    }
    set joined 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set still {}
        set added 0
        foreach inst $free {
            set seen {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set large [expr {[llength [$net getITerms]] > 32}]
                foreach other [$net getITerms] {
                    if {$large && ![$other isOutputSignal]} continue
                    set name [region_of [$other getInst]]
                    if {$name ne ""} { dict set seen $name 1 }
                }
            }
            if {[dict size $seen] == 1} {
                [$::block_db findRegion [lindex [dict keys $seen] 0]] addInst $inst
                incr added
            } else {
                lappend still $inst
            }
        }
        set free $still
        incr joined $added
        if {!$added} break
    }
    puts "REGION logic: $joined gates joined their registers' region, [llength $free] stay free"
}
spread_regions

# ECO ROOM
# Kept free in the base so that the ECO's command registers, port buffers
# and repeaters land beside the south-edge pins without moving slice 0. It
# is soft because the rows under it hold taps, which a hard blockage fails.
set centre [microns [[$block_db getDieArea] xCenter]]
create_blockage -soft -region [list [expr {$centre - $eco_room_width / 2}] [microns [$core yMin]] \
    [expr {$centre + $eco_room_width / 2}] [expr {[microns [$core yMin]] + $eco_room_height}]]
