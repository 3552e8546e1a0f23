# Holds the placed partition and the flow's settings to the specification's
# floorplan, scan and cell-mix targets, which sign-off does not measure.
# TARGETS_BUILD and TARGETS_STAGE name another database to judge, such as
# the ECO revision's final one (build/qrx_pipe_eco, final). The placed
# utilization is a target of the placement only; on a later stage the script
# prints its figure and does not judge it.
source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

if {[info exists ::env(TARGETS_BUILD)]} { set build_dir $::env(TARGETS_BUILD) }
set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "place"}]
load_stage $stage
puts "TARGETS on $build_dir/$stage.odb"
set block [ord::get_db_block]

set failures 0
proc judge {name passed value expected} {
    puts [format "TARGET %-22s %-8s %s (%s)" $name [expr {$passed ? "pass" : "FAIL"}] $value $expected]
    if {!$passed} { incr ::failures }
}

proc overlap {box x0 y0 x1 y1} {
    expr {max(0, min([$box xMax], $x1) - max([$box xMin], $x0)) * max(0, min([$box yMax], $y1) - max([$box yMin], $y0))}
}

# SETTINGS
judge utilization_setting [expr {$target_utilization == 0.53}] $target_utilization 0.53
judge signal_layers [expr {$signal_layers eq "M2-M6"}] $signal_layers M2-M6
judge side_pin_layer [expr {[llength $edge_pin_layers] == 1}] $edge_pin_layers "one layer for west and east"
judge chain_setting [expr {$scan_chains == 10 && $scan_chain_limit <= 1000}] "$scan_chains x $scan_chain_limit" "10 x 1000"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect_ratio [expr {abs($aspect - 1.8) <= 0.1}] [format %.2f $aspect] "1.8, long side west to east"
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        incr cell_area $area
        if {[$master getType] ne "CORE_WELLTAP"} { lappend cells $inst }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy])}]
if {$stage eq "place"} {
    judge placed_utilization [expr {$utilization <= 53.0}] [format %.1f%% $utilization] "at most 53% before the tree and routing"
} else {
    puts [format "TARGET %-22s %-8s %s (%s)" placed_utilization "not judged" [format %.1f%% $utilization] \
        "a target of the placed database; this is the $stage stage, with the tree and repairs"]
}

# MACROS
set orientation {key0 MY key1 R0 res0 MY res1 MY rec MY}
foreach {name want} $orientation {
    set inst [macro_of [set ${name}_pattern]]
    set $name $inst
    judge ${name}_orientation [expr {[$inst getOrient] eq $want}] [$inst getOrient] $want
}
set order [expr {[[$key0 getBBox] xMax] < [[$key1 getBBox] xMin] && [[$key1 getBBox] xMax] <= [[$res0 getBBox] xMin]
    && [[$res0 getBBox] xMin] == [[$res1 getBBox] xMin] && [[$res1 getBBox] yMax] <= [[$res0 getBBox] yMin]
    && [[$res0 getBBox] xMax] < [[$rec getBBox] xMin]}]
judge macro_order $order "key0, key1, res0 over res1, rec" "west to east"
foreach inst [list $key0 $key1] {
    set box [$inst getBBox]
    set below [microns [expr {[$box yMin] - [$core yMin]}]]
    set above [microns [expr {[$core yMax] - [$box yMax]}]]
    judge [$inst getName]_rows [expr {abs($above - $below) <= 1.0 && min($above, $below) >= 6.0}] \
        [format "%.1f above, %.1f below" $above $below] "centred, about 8 um"
}

# KEEP-OUTS
# No cell in a macro's halo, and room left in front of its pins for five
# hold buffers an input.
set buffer_area [expr {[[[ord::get_db] findMaster $hold_buffer_master] getWidth] * [[[ord::get_db] findMaster $hold_buffer_master] getHeight]}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [dbu $macro_halo]}]
    set x1 [expr {[$box xMax] + [dbu $macro_halo]}]
    set y0 [expr {[$box yMin] - [dbu $macro_row_halo]}]
    set y1 [expr {[$box yMax] + [dbu $macro_row_halo]}]
    set intruders 0
    foreach cell $cells { if {[overlap [$cell getBBox] $x0 $y0 $x1 $y1] > 0} { incr intruders } }
    judge [$inst getName]_halo [expr {$intruders == 0}] "$intruders cells" "none within the halo"

    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set strip_x0 [expr {$pins_west ? [$box xMin] - [dbu $pin_strip_width] : [$box xMax]}]
    set strip_x1 [expr {$strip_x0 + [dbu $pin_strip_width]}]
    set used 0
    foreach cell $cells { incr used [overlap [$cell getBBox] $strip_x0 [$box yMin] $strip_x1 [$box yMax]] }
    set inputs 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match *clk [$term getName]]} { incr inputs }
    }
    set free [expr {[dbu $pin_strip_width] * [$box dy] - $used}]
    set needed [expr {$hold_buffers_per_input * $inputs * $buffer_area}]
    judge [$inst getName]_hold_room [expr {$free >= $needed}] \
        [format "%.0f um2 free" [expr {$free / 1e6}]] [format "%.0f um2 for %d inputs" [expr {$needed / 1e6}] $inputs]
}

# PINS
set die [$block getDieArea]
set sides {west 0 east 0 north 0 wrong 0}
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set name [$port getName]
    set want [expr {[string match in_* $name] ? "west" : ([string match out_* $name] || [string match desc_* $name] ? "east" : "north")}]
    set layers [expr {$want eq "north" ? $north_pin_layers : $edge_pin_layers}]
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set side [expr {[$shape xMin] == [$die xMin] ? "west" : ([$shape xMax] == [$die xMax] ? "east" : ([$shape yMax] == [$die yMax] ? "north" : "other"))}]
            if {$side eq $want && [[$shape getTechLayer] getName] in $layers} {
                dict incr sides $side
            } else {
                dict incr sides wrong
                puts "  $name on $side, [[$shape getTechLayer] getName]"
            }
        }
    }
}
judge pin_sides [expr {[dict get $sides wrong] == 0}] $sides "datagrams west and east, the rest north"

# LAYERS
set highest 0
set highest_name ""
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $highest} { set highest $level; set highest_name [[$shape getTechLayer] getName] }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $highest} { set highest $level; set highest_name [[$shape getTechLayer] getName] }
        }
    }
}
judge top_layer [expr {$highest_name eq "M6"}] $highest_name "grid and pins up to M6"
set supply_pins {}
foreach name {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    lappend supply_pins $name [lsort -unique $layers]
}
judge supply_pins [expr {[dict get $supply_pins VDD] eq "M6" && [dict get $supply_pins VSS] eq "M6"}] $supply_pins "M6"

# SCAN
# Chains are traced from each scan input through buffers and inverters to the
# scan output, and the scan enable through its buffer tree.
proc loads_through_buffers {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            } else {
                lappend found $term
            }
        }
        foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { lappend found $port } }
    }
    return $found
}

set flop_list [flops]
set unscanned [llength [lsearch -all -inline -not -glob [lmap inst $flop_list { [$inst getMaster] getName }] ${scan_flop_master}_*]]
judge scan_flops [expr {$unscanned == 0}] "[llength $flop_list] flops, $unscanned not $scan_flop_master" "every flop a scan flop"

set lengths {}
set chained 0
set broken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while 1 {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[$load getTypeName] eq "dbBTerm" ? [string match scan_out* [$load getName]] : [[$load getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} { incr broken; break }
        set load [lindex $next 0]
        if {[$load getTypeName] eq "dbBTerm"} {
            if {[$load getName] ne "scan_out\[$chain\]"} { incr broken }
            break
        }
        incr length
        set net [[[$load getInst] findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
judge scan_chains [expr {!$broken && $chained == [llength $flop_list] && $longest <= $scan_chain_limit}] \
    "[join $lengths {, }]" "10 chains through every flop, at most $scan_chain_limit each"

set enabled 0
foreach term [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
    if {[$term getTypeName] eq "dbITerm" && [[$term getMTerm] getName] eq "SE"} { incr enabled }
}
set gates 0
foreach inst [$block getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { incr gates } }
judge scan_enable [expr {$enabled == [llength $flop_list] + $gates}] "$enabled SE pins" "[llength $flop_list] flops and $gates clock gates"

# CELL MIX
array set flavour {R 0 L 0 SL 0}
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} { incr flavour($tag) }
}
set share [expr {100.0 * $flavour(SL) / ($flavour(R) + $flavour(L) + $flavour(SL))}]
judge slvt_share [expr {$share <= 25.0}] [format "%.1f%% of %d cells" $share [llength $cells]] "at most 25%"

puts "TARGETS $failures failed"
if {$failures} { error "$failures targets missed" }
