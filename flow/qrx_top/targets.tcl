# Holds the placed top to the floorplan and scan targets of the specification
# that sign-off does not measure. TARGETS_STAGE names another stage database
# to judge, such as a floorplan. TARGETS_REVISION=eco judges the ECO
# revision's database (build/qrx_top_eco, on the ECO partition's abstract)
# to the ECO's plan: command pins on the south edge, in front of the room,
# and the moved registers on the room's clock leaves and scan enable
# buffers. TARGETS_BUILD names another folder to read the database from.
source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

set revision [expr {[info exists ::env(TARGETS_REVISION)] ? $::env(TARGETS_REVISION) : "base"}]
if {$revision ni {base eco}} { error "TARGETS_REVISION is $revision, not base or eco" }
if {$revision eq "eco"} {
    set build_dir build/qrx_top_eco
    set partition_lef build/qrx_pipe_eco/$partition.lef
}
if {[info exists ::env(TARGETS_BUILD)]} { set build_dir $::env(TARGETS_BUILD) }
set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "place"}]
load_top_stage $stage
puts "TARGETS on $build_dir/$stage.odb, $revision revision"
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc judge {name passed value expected} {
    puts [format "TARGET %-24s %-5s %s (%s)" $name [expr {$passed ? "pass" : "FAIL"}] $value $expected]
    if {!$passed} { incr ::failures }
}

# SETTINGS
judge signal_layers [expr {$signal_layers eq "M2-M7"}] $signal_layers M2-M7
judge channel_setting [expr {$channel_width <= $channel_limit && $channel_limit <= 12.0}] \
    "$channel_width um" "at most 12 um"

# PARTITIONS
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition && [regexp {u_pipe(\d+)$} [$inst getName] -> index]} {
        dict set pipes $index $inst
    }
}
judge partition_count [expr {[dict size $pipes] == $partition_count}] [dict size $pipes] $partition_count
set previous ""
foreach index [lsort -integer [dict keys $pipes]] {
    set inst [dict get $pipes $index]
    set want [expr {$index in $mirrored_pipes ? "MX" : "R0"}]
    judge pipe${index}_orientation [expr {[$inst getOrient] eq $want}] [$inst getOrient] $want
    judge pipe${index}_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus] "fixed"
    set box [$inst getBBox]
    if {$previous ne ""} {
        set channel [microns [expr {[$box yMin] - [$previous yMax]}]]
        judge channel[expr {$index - 1}]_$index [expr {$channel > 0 && $channel <= $channel_limit}] \
            [format "%.3f um" $channel] "above the pipe below, at most $channel_limit um"
    }
    set previous $box
}
set first [[dict get $pipes 0] getBBox]
set last [[dict get $pipes [expr {$partition_count - 1}]] getBBox]
judge south_strip [expr {abs([microns [$first yMin]] - $south_strip_height) <= 0.5}] \
    [format "%.3f um" [microns [$first yMin]]] "$south_strip_height um"
set north_strip [microns [expr {[$die yMax] - [$last yMax]}]]
judge north_strip [expr {abs($north_strip - $south_strip_height) <= 0.5}] [format "%.3f um" $north_strip] \
    "$south_strip_height um, symmetric with the south"
set ratio [expr {double([$die dy]) / [$die dx]}]
judge block_aspect [expr {$ratio >= 4.4 && $ratio <= 4.8}] [format "1:%.2f" $ratio] "about 1:4.6"

# The block follows the partition's abstract: its width plus both port
# strips, and its height the two strips, the partitions and the channels at
# their limit. The die may be smaller by the channels drawn under the limit
# and by the rounding to sites and rows.
set partition_master [[ord::get_db] findMaster $partition]
set derived_width [expr {[microns [$partition_master getWidth]] + 2 * $port_strip_width}]
set derived_height [expr {2 * $south_strip_height + $partition_count * [microns [$partition_master getHeight]]
    + ($partition_count - 1) * $channel_limit}]
set width [microns [$die dx]]
set height [microns [$die dy]]
judge block_size [expr {abs($width - $derived_width) <= $site_width
        && $height <= $derived_height && $height >= 0.99 * $derived_height}] \
    [format "%.1f x %.1f um" $width $height] \
    [format "%.1f x %.1f um from the partition, at most 1%% less in height" $derived_width $derived_height]

# PINS
# Every port is on the edge and in the range of the plan: datagram ports
# beside their own pipe, the pipes' scan pins at the channel that the pipe
# faces, the clock, reset, enable and top chains at channel 3/4, the rest
# north; in the ECO revision the command pins on the south edge, within the
# room's width. A range is in y on the west and east edges and in x on the
# north and south. Signal pins stay on M7 or below.
proc pin_place {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set box [$port getBBox]
    set side ""
    foreach {edge at} [list west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] {
        set limit [expr {$edge eq "west" ? [$::die xMin] : ($edge eq "east" ? [$::die xMax] : ($edge eq "south" ? [$::die yMin] : [$::die yMax]))}]
        if {$at == $limit} { set side $edge }
    }
    set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
    list $side [microns [expr {$side in {north south} ? [$box xCenter] : [$box yCenter]}]] $layer
}

proc span {inst} {
    set box [$inst getBBox]
    list [microns [$box yMin]] [microns [$box yMax]]
}

proc facing {index} {
    set inst [dict get $::pipes $index]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set top [microns [$box yMin]]
        set bottom [expr {$index == 0 ? [microns [$::die yMin]] : [microns [[[dict get $::pipes [expr {$index - 1}]] getBBox] yMax]]}]
    } else {
        set bottom [microns [$box yMax]]
        set top [expr {$index == $::partition_count - 1 ? [microns [$::die yMax]] : [microns [[[dict get $::pipes [expr {$index + 1}]] getBBox] yMin]]}]
    }
    list $bottom $top
}

set misplaced {}
set high {}
set counted 0
proc expect {name side {range {}}} {
    lassign [pin_place $name] at y layer
    incr ::counted
    set good [expr {$at eq $side}]
    if {$good && [llength $range]} { set good [expr {$y >= [lindex $range 0] && $y <= [lindex $range 1]}] }
    if {!$good} { lappend ::misplaced "$name ($at [format %.2f $y])" }
    if {[scan $layer M%d level] != 1 || $level > 7} { lappend ::high "$name ($layer)" }
}

set middle [list [microns [[[dict get $pipes 3] getBBox] yMax]] [microns [[[dict get $pipes 4] getBBox] yMin]]]
set room_span [list [expr {[microns [expr {([$core xMin] + [$core xMax]) / 2}]] - $eco_room_width / 2}] \
    [expr {[microns [expr {([$core xMin] + [$core xMax]) / 2}]] + $eco_room_width / 2}]]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[regexp {^ingress(\d)_} $name -> index]} {
        expect $name west [span [dict get $pipes $index]]
    } elseif {[regexp {^egress(\d)_} $name -> index]} {
        expect $name east [span [dict get $pipes $index]]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        if {$chain == $ring_chain} {
            expect $name north
        } elseif {$chain in $core_chains} {
            expect $name west $middle
        } else {
            expect $name west [facing [expr {$chain / 10}]]
        }
    } elseif {$name in {clk rst_n scan_en}} {
        expect $name west $middle
    } elseif {$revision eq "eco" && [regexp {^cmd_} $name]} {
        expect $name south $room_span
    } elseif {[regexp {^(cmd_|miss_|ring_)} $name]} {
        expect $name north
    } else {
        lappend misplaced "$name (no place in the plan)"
    }
}
judge pin_sides [expr {![llength $misplaced]}] "[expr {$counted - [llength $misplaced]}] of $counted in place" \
    "ports on their plan's edge and range[expr {[llength $misplaced] ? {; off: } : {}}][join [lrange $misplaced 0 4] {, }]"
judge pin_layers [expr {![llength $high]}] "[llength $high] above M7" "signal pins on M7 or below"

# SCAN CHAINS
# Each chain is followed from its scan input to its scan output, from QN to
# the next SI, through the buffers and inverters that repair may have put on
# the way. Before the stitch, in a floorplan, there is no chain to follow.
proc repeater {inst} { regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName] }

# The flop whose SI the net reaches, or "port" for the scan output, or NULL
proc scan_step {net port {depth 0}} {
    if {$net eq "NULL" || $depth > 40} { return NULL }
    foreach term [$net getBTerms] { if {[$term getName] eq $port} { return port } }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} { return [$term getInst] }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![repeater $inst]} continue
        set found [scan_step [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]
        if {$found ne "NULL"} { return $found }
    }
    return NULL
}

proc chain_length {chain} {
    set port scan_out\[$chain\]
    set step [scan_step [[$::block findBTerm scan_in\[$chain\]] getNet] $port]
    set length 0
    set last ""
    while {$step ni {NULL port}} {
        incr length
        set last $step
        set step [scan_step [[$step findITerm QN] getNet] $port]
        if {$length > 100000} { error "scan chain $chain loops" }
    }
    set closed [expr {$step eq "port"}]
    set synchronizer [expr {$last ne "" && [string match *u_sync.meta* [string map {\\ {}} [$last getName]]]}]
    list $length $closed $synchronizer
}

if {![string match *floorplan* $stage]} {
    foreach chain [concat $core_chains $ring_chain] {
        lassign [chain_length $chain] length closed synchronizer
        judge chain$chain [expr {$length > 0 && $length <= $chain_limit && $closed && !$synchronizer}] \
            "$length flops[expr {$closed ? {} : {, not closed}}][expr {$synchronizer ? {, ends on a synchronizer} : {}}]" \
            "1 to $chain_limit flops, closed at scan_out, not ending on a synchronizer"
    }
}

# ECO ROOM
# Once the tree is built, the room kept in the south strip holds the clock
# leaves and scan enable buffers that the ECO hangs its moved registers on.
# In the base each has room_base_sinks loads at most, with the load of
# room_spare_sinks registers still free, and no leaf clocks only registers
# that the ECO moves. In the ECO revision each has at most room_base_sinks
# plus room_spare_sinks loads, and every moved register's clock and scan
# enable pins are driven by them.
proc driver_name {term} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { return [[$other getInst] getName] } }
    return ""
}

if {$stage ni {floorplan place}} {
    set room_box [list [expr {[microns [$die xCenter]] - $eco_room_width / 2}] [microns [$core yMin]] \
        [expr {[microns [$die xCenter]] + $eco_room_width / 2}] [expr {[microns [$core yMin]] + $eco_room_height}]]
    set moved_flops [lmap inst [flops] { if {[string match $eco_moved_registers [$inst getName]]} { set inst } else continue }]
    set moved [llength $moved_flops]
    set load_limit [expr {$revision eq "eco" ? $room_base_sinks + $room_spare_sinks : $room_base_sinks}]
    foreach {kind pattern pin} {leaves clk_room_* CLK enables scan_enable_room_* SE} {
        set found 0
        set spare 0
        set faults {}
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr found
            set box [$inst getBBox]
            lassign $room_box left bottom right top
            if {[microns [$box xMin]] < $left || [microns [$box xMax]] > $right || [microns [$box yMin]] < $bottom
                    || [microns [$box yMax]] > $top} { lappend faults "[$inst getName] outside" }
            if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] not held" }
            set loads 0
            foreach term [[[$inst findITerm Y] getNet] getITerms] { if {[$term isInputSignal]} { incr loads } }
            if {$loads > $load_limit} { lappend faults "[$inst getName] with $loads loads" }
            incr spare [expr {$room_base_sinks + $room_spare_sinks - $loads}]
        }
        if {$revision eq "base"} {
            judge room_$kind [expr {$found == $eco_room_leaves && ![llength $faults] && $spare >= $moved}] \
                "$found in the room, room for $spare registers[expr {[llength $faults] ? "; [join [lrange $faults 0 3] {, }]" : ""}]" \
                "$eco_room_leaves, held, at most $room_base_sinks loads each, room for the $moved moved registers"
        } else {
            set elsewhere 0
            foreach inst $moved_flops {
                if {![string match $pattern [driver_name [$inst findITerm $pin]]]} { incr elsewhere }
            }
            judge room_$kind [expr {$found == $eco_room_leaves && ![llength $faults] && $moved > 0 && !$elsewhere}] \
                "$found in the room, $elsewhere of $moved moved registers' $pin pins driven elsewhere[expr {[llength $faults] ? "; [join [lrange $faults 0 3] {, }]" : ""}]" \
                "$eco_room_leaves, held, at most $load_limit loads each, driving every moved register's $pin pin"
        }
    }
    set alone {}
    foreach inst $moved_flops {
        set net [[$inst findITerm CLK] getNet]
        set others 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && ![string match $eco_moved_registers [[$term getInst] getName]]} { incr others }
        }
        if {!$others} { dict set alone [$net getName] 1 }
    }
    judge moved_leaves [expr {![dict size $alone]}] "[dict size $alone] leaves clock only moved registers" \
        "every leaf of a moved register also clocks another"

    # Every cell of both clock trees, from the clock port through buffers,
    # inverters and clock gates, drives at least one load.
    set sinkless {}
    set tree_cells 0
    foreach port {clk ring_clk} {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {![regexp {^(BUF|INV|HB|CKINV|CKBUF|ICG)} [[$inst getMaster] getName]]} continue
                incr tree_cells
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal]} continue
                    set loads 0
                    if {[$out getNet] ne "NULL"} {
                        foreach other [[$out getNet] getITerms] { if {[$other isInputSignal]} { incr loads } }
                        incr loads [llength [[$out getNet] getBTerms]]
                    }
                    if {$loads} { lappend nets [$out getNet] } else { lappend sinkless [$inst getName] }
                }
            }
        }
    }
    judge clock_sinks [expr {$tree_cells > 0 && ![llength $sinkless]}] \
        "$tree_cells clock cells, [llength $sinkless] without a load[expr {[llength $sinkless] ? ": [join [lrange $sinkless 0 3] {, }]" : ""}]" \
        "every clock cell drives a load"
}

puts "TARGETS $failures failed"
if {$failures} { exit 1 }
