set level $::env(CORR_LEVEL)
source flow/$level/setup.tcl
source flow/lib/asap7.tcl

# DESIGN
# CORR_SPEF "router" times the routed database in the router's session on
# the flow's own extract_for_timing instead of a SPEF.
if {$::env(CORR_SPEF) eq "router"} {
    source flow/lib/flow.tcl
    if {$level eq "qrx_top"} { load_top_stage final SS } else { load_stage final SS }
    read_constraints 1
    set_propagated_clock [all_clocks]
    extract_for_timing
} else {
    foreach lib [liberty_files SS] { read_liberty $lib }
    if {$level eq "qrx_top"} { read_liberty $partition_dir/${partition}_SS.lib }
    read_verilog $::env(CORR_NETLIST)
    link_design $level
    read_spef $::env(CORR_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# The scan enable is a constant in func, and its tree would have no arrivals.
unset_case_analysis [get_ports scan_en]

# DELAYS AT SS
# One line a driver and load: the wire's late rise and fall delay (load
# arrival less driver arrival, net derate included), the load's latest
# arrival and the driving cell's delay, all in ps.
proc arrivals {object} {
    lmap edge {rise fall} { get_property $object arrival_max_$edge }
}

proc latest {values} {
    set late -1
    foreach value $values {
        # An edge that no path reaches has an infinite arrival.
        if {[string is double -strict $value] && abs($value) < 1e6} { set late [expr {max($late, $value)}] }
    }
    return $late
}

# The driving cell's delay runs from its latest input that has an arc to the
# driver and arrives before it, so a register counts from its clock pin.
proc cell_delay {driver} {
    if {[get_property $driver direction] ne "output" || [catch {get_cells -of_objects $driver} cell]} { return - }
    set out [latest [arrivals $driver]]
    set from -1
    foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[catch {get_timing_edges -from $input -to $driver} arcs] || ![llength $arcs]} continue
        set in [latest [arrivals $input]]
        if {$in >= 0 && $in <= $out} { set from [expr {max($from, $in)}] }
    }
    expr {$from >= 0 && $out >= 0 ? $out - $from : "-"}
}

set out [open $::env(CORR_DELAYS) w]
puts $out "net\tdriver\tload\trise_ps\tfall_ps\tarrival_ps\tcell_ps"
foreach net [get_nets *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { lappend drivers $pin } else { lappend loads $pin }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { lappend drivers $port } else { lappend loads $port }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} continue
    set driver [lindex $drivers 0]
    if {[catch {arrivals $driver} start]} continue
    if {[catch {cell_delay $driver} cell]} { set cell - }
    foreach load $loads {
        if {[catch {arrivals $load} end]} continue
        set delays {}
        foreach a $start b $end {
            if {[catch {expr {$b - $a}} delay] || abs($delay) > 1e6} { set delay - }
            lappend delays $delay
        }
        puts $out "[get_full_name $net]\t[get_full_name $driver]\t[get_full_name $load]\t[join $delays \t]\t[latest $end]\t$cell"
    }
}
close $out
puts "CORRELATION delays of $level with [file tail $::env(CORR_SPEF)]"

# PATHS
# CORR_PATHS names a file of register pairs, one pair a line, whose worst
# setup path is reported with each net's delay.
if {[info exists ::env(CORR_PATHS)] && $::env(CORR_PATHS) ne ""} {
    set report $::env(CORR_DELAYS).paths
    file delete $report
    set pairs [open $::env(CORR_PATHS)]
    foreach line [split [read $pairs] \n] {
        if {[llength $line] != 2} continue
        lassign $line from to
        report_checks -from [get_cells $from] -to [get_cells $to] -fields {input cap slew} -digits 1 >> $report
    }
    close $pairs
}
