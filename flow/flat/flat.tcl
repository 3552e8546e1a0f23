source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl
source flow/flat/revision.tcl

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set top_stage $::env(FLAT_TOP_STAGE)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PIPE_SPEF)
set session $::env(FLAT_BUILD)/${level}_${mode}_$corner
file delete $session.figures

set pipes {}
for {set index 0} {$index < $partition_count} {incr index} { lappend pipes u_pipe$index }
set tree_built [expr {$top_stage ne "place"}]
set figures [dict create level $level mode $mode corner $corner top_stage $top_stage]

# DESIGN
# One corner a session. The flat design reads the partition's netlist as a
# module, so each u_pipeN links as a level of hierarchy and not as a macro.
switch $level {
    pipe {
        read_libraries $corner
        read_verilog $partition_dir/final.v
        link_design -hier $partition
        read_spef $partition_spef
        set sdc_file $partition_sdc
        set tree_built 1
    }
    top {
        load_top_stage $top_stage $corner
        read_spef $top_spef
    }
    flat {
        read_libraries $corner
        read_verilog $partition_dir/final.v
        read_verilog $build_dir/$top_stage.v
        link_design -hier $block
        foreach pipe $pipes {
            set cell [get_cells $pipe]
            if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
                error "$pipe is not linked to the partition's netlist"
            }
        }
        read_spef $top_spef
        foreach pipe $pipes { read_spef -path $pipe $partition_spef }
    }
    default { error "FLAT_LEVEL is pipe, top or flat, not $level" }
}
if {$level ne "pipe"} {
    dict set figures top_wires [expr {$top_stage in {route final} ? "extracted" : "estimated from placement"}]
}

# CONSTRAINTS
read_constraints $tree_built
if {$tree_built} { set_propagated_clock [all_clocks] }

# The top's constraints name no SRAM, so the partitions' SRAMs take the
# partition's 10% derate here. Their models exist at a typical point only.
if {$level eq "flat"} {
    foreach master $macro_masters {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
    }
}

# ANNOTATION
# Drivers without parasitics are counted by part, leaving out nets with no
# load (unused adder and SRAM outputs).
proc part_of {name} {
    if {$::level ne "flat"} { return $::level }
    if {[regexp {^(u_pipe\d+)/} $name -> pipe]} { return $pipe }
    return top
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[string first / $name] >= 0} {
        set net [get_nets -of_objects [get_pins $name]]
        if {[llength [get_pins -of_objects $net]] < 2} continue
    }
    dict incr missing [part_of $name]
}
set parts [expr {$level eq "flat" ? [concat top $pipes] : $level}]
foreach part $parts {
    set nets [llength [get_nets [expr {$part in $pipes ? "$part/*" : "*"}]]]
    set count [expr {[dict exists $missing $part] ? [dict get $missing $part] : 0}]
    dict set figures annotated.$part [format %.2f [expr {100.0 * ($nets - $count) / max($nets, 1)}]]
}

# SLACK
dict set figures setup [format %.1f [worst_slack -max]]
dict set figures hold [format %.1f [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $session.paths
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $session.paths

# CLOCK ARRIVAL
# Each register's arrival is taken midway between early and late, as the
# constraints take the mean arrival that the port budgets count from.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc is_flop {instance} {
    set master [get_property $instance ref_name]
    expr {[string match $::scan_flop_master* $master] || [string match $::plain_flop_master* $master]}
}

proc summary {times} {
    set sorted [lsort -real $times]
    list [format %.1f [lindex $sorted 0]] [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
        [format %.1f [lindex $sorted end]]
}

set arrivals {}
set top_clock_pins {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
    if {![is_flop [get_property $pin instance]]} continue
    set part [part_of [get_full_name $pin]]
    dict lappend arrivals $part [arrival $pin]
    if {$part eq "top"} { lappend top_clock_pins $pin }
}
set everything [concat {*}[dict values $arrivals]]
set reference [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
dict set figures registers [llength $everything]
dict set figures reference [format %.1f $reference]
dict for {part times} $arrivals {
    lassign [summary $times] earliest mean latest
    dict set figures $part.insertion $mean
    dict set figures $part.spread [format %.1f [expr {$latest - $earliest}]]
}

# The top alone sees each pipe's clock pin, not the partition's tree behind
# it.
if {$level eq "top"} {
    foreach pipe $pipes { dict set figures $pipe.clock_pin [format %.1f [arrival [get_pins $pipe/clk]]] }
}

# BOUNDARY
# Paths that cross a partition edge, into the pipe and out of it. Alone,
# the partition's edge is its ports, and the top's paths into a pipe end at
# the pins of its view. Each pipe is also timed against the top's registers
# alone, which are the slice registers beside it.
proc edge_pins {pipe direction} {
    set found {}
    foreach pin [get_pins $pipe/*] {
        if {[get_property $pin direction] eq $direction && [get_property $pin name] ne "clk"} { lappend found $pin }
    }
    return $found
}

proc worst_path {delay options} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay {*}$options -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
        }
    }
    return $worst
}

proc record {key worst} {
    if {![llength $worst]} return
    set slack [format %.1f [lindex $worst 0]]
    if {![dict exists $::figures $key] || $slack < [dict get $::figures $key]} {
        dict set ::figures $key $slack
        dict set ::figures $key.path [lindex $worst 1]
    }
}

if {$level eq "pipe"} {
    set inputs {}
    foreach port [all_inputs] { if {[get_full_name $port] ne "clk"} { lappend inputs $port } }
    set edges [list into [list -from $inputs] out [list -to [all_outputs]]]
} else {
    set top_data_pins {}
    foreach pin [all_registers -data_pins -rise_clock [get_clocks clk] -edge_triggered] {
        if {[part_of [get_full_name $pin]] eq "top" && [is_flop [get_property $pin instance]]} { lappend top_data_pins $pin }
    }
    set into_flag [expr {$level eq "top" ? "-to" : "-through"}]
    set all_inputs {}
    set all_outputs {}
    foreach pipe $pipes {
        set inputs [edge_pins $pipe input]
        set outputs [edge_pins $pipe output]
        lappend all_inputs {*}$inputs
        lappend all_outputs {*}$outputs
        foreach {check delay} {setup max hold min} {
            record $pipe.into.$check [worst_path $delay [list -from $top_clock_pins $into_flag $inputs]]
            record $pipe.out.$check [worst_path $delay [list -through $outputs -to $top_data_pins]]
        }
    }
    set edges [list into [list $into_flag $all_inputs] out [list -through $all_outputs]]
}

file delete $session.boundary
dict for {side options} $edges {
    foreach {check delay} {setup max hold min} { record $side.$check [worst_path $delay $options] }
    report_checks -path_delay max {*}$options -group_path_count 10 -format end -digits 1 >> $session.boundary
    report_checks -path_delay min {*}$options -group_path_count 10 -format end -digits 1 >> $session.boundary
    report_checks -path_delay min {*}$options -group_path_count 2 -digits 1 >> $session.boundary
}

# PORT REGISTERS
# Registers on the paths of the ingress, egress and command ports of every
# partition, by their offset from the mean arrival of all registers.
proc port_clock_pins {pins} {
    set inputs {}
    set outputs {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set found {}
    if {[llength $inputs]} { lappend found {*}[get_fanout -from $inputs -endpoints_only] }
    if {[llength $outputs]} { lappend found {*}[get_fanin -to $outputs -startpoints_only] }
    set clocks {}
    foreach pin $found {
        if {[get_property $pin is_port]} continue
        set instance [get_property $pin instance]
        if {![is_flop $instance]} continue
        dict set clocks [get_full_name $instance] [get_pins -of_objects $instance -filter "is_register_clock == 1"]
    }
    dict values $clocks
}

set port_groups {ingress {in_*} egress {out_* desc_*} commands {cmd_*}}
if {$level ne "top"} {
    set worst_offset 0.0
    set spread {}
    foreach pipe [expr {$level eq "pipe" ? "pipe" : $pipes}] {
        dict for {group patterns} $port_groups {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[expr {$level eq "pipe" ? [get_ports $pattern] : [get_pins $pipe/$pattern]}]
            }
            set times {}
            foreach pin [port_clock_pins $pins] {
                set time [arrival $pin]
                lappend times $time
                if {abs($time - $reference) > $worst_offset} {
                    set worst_offset [expr {abs($time - $reference)}]
                    dict set figures port_offset.register [get_full_name $pin]
                }
            }
            if {![llength $times]} { error "no port register found for $group of $pipe" }
            lappend spread {*}$times
            dict set figures $pipe.$group [summary $times]
        }
    }
    dict set figures port_offset [format %.1f $worst_offset]
    dict set figures port_spread [format %.1f [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]]
}

# FIGURES
dict set figures complete 1
set file [open $session.figures w]
puts $file $figures
close $file
puts "FLAT $level $mode $corner setup [dict get $figures setup] hold [dict get $figures hold]"
