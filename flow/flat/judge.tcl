lassign $argv folder
set levels [lrange $argv 1 end]
set modes {func shift}
set corners {SS FF}
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5 u_pipe6 u_pipe7}

# LIMITS
# Slack must not be negative. The constraints already hold 28 ps of setup
# and 8 ps of hold uncertainty for skew and jitter, so no margin is added.
set slack_limit 0.0
# Every port register of every pipe must arrive within 5% of the 941 ps
# period of the mean arrival of all registers, the bar that sign-off puts on
# port registers in ASAP7. Arrival does not change with the mode, so the
# functional bar holds in shift as well.
set port_offset_limit 47.05
# The top alone may show at most 5 ps more hold slack at a partition edge
# than flat timing does, because the top keeps 5 ps of hold margin for what
# the partition's view does not see. The partition alone is timed against
# budgets with a minimum delay of 0, which leave the slice register's hold
# time and clock offset out, so its difference is reported and the flat slack
# judges it. Hidden setup is reported only.
set hidden_hold_limit 5.0
# Extraction and the estimate give every net that has a load its parasitics,
# so a part with fewer annotated nets has a SPEF of another netlist or a cut
# one.
set annotated_limit 99.0

# FIGURES
set checks 0
set failures {}
proc check {name passed text} {
    incr ::checks
    if {!$passed} { lappend ::failures "$name: $text" }
}

proc session_error {name} {
    set log $::folder/$name.log
    if {![file exists $log]} { return "no log" }
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    foreach pattern {{^\[ERROR} {^Error}} {
        set found [lsearch -inline -regexp $lines $pattern]
        if {$found ne ""} { return $found }
    }
    return "the session ended without its figures"
}

set figures {}
foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            set name ${level}_${mode}_$corner
            set path $folder/$name.figures
            set found {}
            if {[file exists $path]} {
                set file [open $path]
                set found [read $file]
                close $file
            }
            if {![dict exists $found complete]} {
                check $name/run 0 "cannot run ([session_error $name])"
                continue
            }
            dict set figures $level $mode $corner $found
        }
    }
}

proc value {level mode corner key} {
    if {![dict exists $::figures $level $mode $corner $key]} { return - }
    dict get $::figures $level $mode $corner $key
}

proc row {format values} { puts [format $format {*}$values] }

# SLACK
foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            if {[dict exists $figures $level $mode $corner top_wires]} {
                set top "The top is timed from its [dict get $figures $level $mode $corner top_stage] stage,\
                    its wires [dict get $figures $level $mode $corner top_wires]."
            }
        }
    }
}
if {[info exists top]} { puts "$top\n" }
puts "Worst slack (ps), each level in its own session"
row "  %-18s %9s %9s %11s %11s %11s %11s %10s" {session setup hold "into setup" "into hold" "out setup" "out hold" "annotated"}
dict for {level modes_found} $figures {
    dict for {mode corners_found} $modes_found {
        dict for {corner found} $corners_found {
            set values [list "$level $mode $corner"]
            foreach key {setup hold into.setup into.hold out.setup out.hold} { lappend values [value $level $mode $corner $key] }
            set shares [dict values [dict filter $found key annotated.*]]
            lappend values [expr {[llength $shares] ? "[tcl::mathfunc::min {*}$shares]%" : "-"}]
            row "  %-18s %9s %9s %11s %11s %11s %11s %10s" $values
            foreach key {setup hold into.setup into.hold out.setup out.hold} {
                set slack [value $level $mode $corner $key]
                if {$slack eq "-"} continue
                set where [expr {[dict exists $found $key.path] ? ", [dict get $found $key.path]" : ""}]
                check $level/$mode/$corner/$key [expr {$slack >= $slack_limit}] "$slack ps$where"
            }
            dict for {key share} $found {
                if {![string match annotated.* $key]} continue
                check $level/$mode/$corner/$key [expr {$share >= $annotated_limit}] "$share% of nets annotated"
            }
        }
    }
}

# SLICES AND PIPES
foreach level {flat top} {
    if {![dict exists $figures $level]} continue
    puts "\nSlice registers to and from each pipe, $level (ps)"
    row "  %-18s %-10s %s" [list session check [join [lmap pipe $pipes { format %8s $pipe }] ""]]
    dict for {mode corners_found} [dict get $figures $level] {
        dict for {corner found} $corners_found {
            foreach key {into.hold out.hold into.setup out.setup} {
                set values [lmap pipe $pipes { format %8s [value $level $mode $corner $pipe.$key] }]
                row "  %-18s %-10s %s" [list "$mode $corner" $key [join $values ""]]
                foreach pipe $pipes {
                    set slack [value $level $mode $corner $pipe.$key]
                    if {$slack ne "-"} { check $level/$mode/$corner/$pipe.$key [expr {$slack >= $slack_limit}] "$slack ps" }
                }
            }
        }
    }
}

# CLOCKS
puts "\nClock arrival (ps): mean of all registers, the level's own registers, and the port registers"
row "  %-18s %9s %9s %9s %9s %9s" {session reference "own mean" "own span" "port off" "port span"}
dict for {level modes_found} $figures {
    dict for {mode corners_found} $modes_found {
        dict for {corner found} $corners_found {
            set own [expr {$level eq "pipe" ? "pipe" : "top"}]
            set values [list "$level $mode $corner"]
            foreach key [list reference $own.insertion $own.spread port_offset port_spread] {
                lappend values [value $level $mode $corner $key]
            }
            row "  %-18s %9s %9s %9s %9s %9s" $values
            set offset [value $level $mode $corner port_offset]
            if {$offset ne "-"} {
                check $level/$mode/$corner/port_offset [expr {$offset <= $port_offset_limit}] \
                    "$offset ps at [dict get $found port_offset.register]"
            }
        }
    }
}

if {[dict exists $figures top]} {
    puts "\nPipe clock pins, top alone (ps)"
    dict for {mode corners_found} [dict get $figures top] {
        dict for {corner found} $corners_found {
            set values [lmap pipe $pipes { format %8s [value top $mode $corner $pipe.clock_pin] }]
            row "  %-18s %s" [list "$mode $corner" [join $values ""]]
        }
    }
}

if {[dict exists $figures flat]} {
    puts "\nPort registers by pipe, flat (earliest, mean, latest in ps)"
    dict for {mode corners_found} [dict get $figures flat] {
        dict for {corner found} $corners_found {
            foreach pipe $pipes {
                set values [list "$mode $corner" $pipe [value flat $mode $corner $pipe.insertion]]
                foreach group {ingress egress commands} { lappend values [join [value flat $mode $corner $pipe.$group] /] }
                row "  %-10s %-8s all %7s  ingress %-18s egress %-18s commands %-18s" $values
            }
        }
    }
}

# CROSSINGS
if {[dict exists $figures flat]} {
    puts "\nWorst paths across a partition edge, flat"
    dict for {mode corners_found} [dict get $figures flat] {
        dict for {corner found} $corners_found {
            foreach key {into.setup into.hold out.setup out.hold} {
                if {![dict exists $found $key.path]} continue
                row "  %-10s %-11s %7s  %s" [list "$mode $corner" $key [dict get $found $key] [dict get $found $key.path]]
            }
        }
    }
}

# VIEWS
# What each level's own timing does not see at the partition edge: its own
# slack there less the flat slack of the same crossing. The partition alone
# is set against the worst pipe, the top alone pipe by pipe.
if {[dict exists $figures flat]} {
    puts "\nHidden at the edge (ps): own slack less flat slack, worst crossing"
    row "  %-18s %11s %11s %11s %11s" {session "into setup" "into hold" "out setup" "out hold"}
    foreach level {pipe top} {
        if {![dict exists $figures $level]} continue
        dict for {mode corners_found} [dict get $figures $level] {
            dict for {corner found} $corners_found {
                if {![dict exists $figures flat $mode $corner]} continue
                set values [list "$level $mode $corner"]
                foreach key {into.setup into.hold out.setup out.hold} {
                    set hidden -
                    foreach pipe $pipes {
                        set flat [value flat $mode $corner $pipe.$key]
                        set own [value $level $mode $corner [expr {$level eq "pipe" ? $key : "$pipe.$key"}]]
                        if {$flat eq "-" || $own eq "-"} continue
                        set gap [expr {$own - $flat}]
                        if {$hidden eq "-" || $gap > $hidden} { set hidden [format %.1f $gap] }
                    }
                    lappend values $hidden
                    if {$level eq "top" && [string match *hold $key] && $hidden ne "-"} {
                        check $level/$mode/$corner/hidden.$key [expr {$hidden <= $hidden_hold_limit}] "$hidden ps"
                    }
                }
                row "  %-18s %11s %11s %11s %11s" $values
            }
        }
    }
}

# VERDICT
puts ""
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "FLAT TIMING FAIL: [llength $failures] of $checks checks failed ([join $levels {, }])"
    exit 1
}
puts "FLAT TIMING PASS: $checks checks ([join $levels {, }])"
