# Shared procedures of the layout flow. A block's scripts source this file
# after their own setup.tcl, which sets block and platform.

source [file dirname [info script]]/$::platform.tcl

# LIBRARIES
proc read_libraries {{corners {}}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    if {![llength $corners]} { set corners [lindex $::corner_names 0] }
    if {[llength $corners] == 1} {
        foreach lib [liberty_files $corners] { read_liberty $lib }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
        }
    }
}

# Constraints are read with the tree marked as built or not, because their
# port budgets count from the mean clock arrival once the tree exists.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc $::sdc_file
    set_wire_values
    set_dont_use $::dont_use_cells
}

# STAGE DATABASES
proc stage_path {stage suffix} { return $::build_dir/$stage.$suffix }

proc load_stage {stage {corners {}}} {
    read_libraries $corners
    read_db [stage_path $stage odb]
}

proc save_stage {stage} {
    write_db [stage_path $stage odb]
    write_def [stage_path $stage def]
    write_verilog [stage_path $stage v]
}

# QUERIES
proc macro_of {pattern} {
    set macros {}
    foreach cell [get_cells -hier $pattern] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] != 1} { error "$pattern matches [llength $macros] macros, not one" }
    return [lindex $macros 0]
}

proc flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match "$::plain_flop_master*" $master] || [string match "$::scan_flop_master*" $master]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# PINS
# Places ports, pattern by pattern and in bit order, along one die edge
# between two coordinates, on the tracks of the listed layers in turn. Tracks
# within keep microns of a coordinate in avoid are left to other pins.
# A pin is a wire of the layer's width along its track, long enough for the
# layer's least area. A square twice as wide breaks the width table of M4 and
# M5 and leaves the router a shape it cannot join.
proc edge_pin_size {layer side} {
    set shape [[ord::get_db_tech] findLayer $layer]
    set width [$shape getWidth]
    set depth [expr {max(2 * $width, 24 * ceil([$shape getArea] / double($width) / 24))}]
    expr {$side in {west east} ? [list [microns $depth] [microns $width]] : [list [microns $width] [microns $depth]]}
}

proc place_edge_pins {patterns side layers from to {avoid {}} {keep 0.5}} {
    set ports {}
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] { get_name $port }]
        lappend ports {*}[lsort -dictionary $names]
    }
    set count [llength $ports]
    if {!$count} { error "no port for the $side edge" }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    set slots {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        set usable {}
        foreach track $tracks {
            set at [microns $track]
            if {$at < $from || $at > $to} continue
            set clear 1
            foreach other $avoid { if {abs($at - $other) < $keep} { set clear 0; break } }
            if {$clear} { lappend usable $at }
        }
        lappend slots $name $usable
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set want [expr {$from + ($index + 0.5) * $step}]
        set best [lindex [lsort -real -command [list nearer $want] [dict get $slots $layer]] 0]
        if {$best eq ""} { error "no free track on $layer for $port" }
        dict set slots $layer [lsearch -all -inline -not -exact [dict get $slots $layer] $best]
        set size [edge_pin_size $layer $side]
        switch $side {
            west  { set location [list [microns [$die xMin]] $best] }
            east  { set location [list [microns [$die xMax]] $best] }
            south { set location [list $best [microns [$die yMin]]] }
            north { set location [list $best [microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc nearer {want a b} {
    expr {abs($a - $want) < abs($b - $want) ? -1 : (abs($a - $want) > abs($b - $want) ? 1 : 0)}
}

# REPORTS
# Tracks short of capacity summed over the global-route cells that overflow.
proc route_overflow {report} {
    set file [open $report]
    set total 0
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] { incr total $tracks }
    close $file
    return $total
}

# One line of figures per stage, read by the run table and the target check.
proc report_stage {stage {more {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set figures [dict create stage $stage cells $cells \
        cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        setup_wns_ps [format %.1f [worst_slack -max]] \
        setup_tns_ps [format %.1f [total_negative_slack -max]] \
        hold_wns_ps [format %.1f [worst_slack -min]] {*}$more]
    set file [open [stage_path $stage figures] w]
    puts $file $figures
    close $file
    puts "FIGURES $figures"
    return $figures
}

# Violations in the detailed router's report
proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# TOOL FORMS
# The clock tree and the extraction in OpenROAD's own terms. The build may
# name a file in PNR_HOOKS that gives its router's forms of them.
proc build_clock_tree {root buffers skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers
}

# Repairs mend the limits of the constraints and the library alone, which
# OpenROAD's do without being told.
proc repair_limits_only {} {}

# Setup and hold repair on the extracted routes of a routed block, and the
# incremental routing of what the repair changed.
proc repair_after_route {setup_margin hold_margin} {
    extract_for_timing
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route
}

# EXTRACTION AS SIGN-OFF READS IT
# The router's own extraction put 40 ps less on a long top path than the
# open extractor that sign-off runs, with the same rules, so the last repair
# of a level times the routes on the open extractor's SPEF. The layout goes
# over as DEF, written before extraction, which drops the router's patches.
proc extract_as_signoff {stage {lefs {}}} {
    set def [stage_path $stage rc.def]
    set spef [stage_path $stage spef]
    write_def $def
    exec env EXTRACT_PLATFORM=$::platform EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_LEFS=$lefs \
        openroad -no_splash -exit -threads 4 flow/lib/extract.tcl > [stage_path $stage rc.log] 2>@1
    read_spef $spef
}

# Cells' places and masters, to find those that a repair moved or changed
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Takes the wires of every net of a cell that moved, changed or came since
# cell_places, for the router to route them again, and returns the count
proc unroute_changed {places} {
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        incr touched
    }
    return $touched
}

# Estimates from the wire values alone
proc forecast_extraction {} {}

proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef [file join $::build_dir extracted.spef]
    write_spef $spef
    read_spef $spef
}

if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
