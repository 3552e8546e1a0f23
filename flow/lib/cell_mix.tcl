# Counts the standard cells of a Verilog netlist by threshold flavour and
# fails when SLVT exceeds the given share. Taps, fillers and macros are not
# counted. Arguments: netlist, largest SLVT share in percent.
lassign $argv netlist limit
set file [open $netlist]
set text [read $file]
close $file

array set count {R 0 L 0 SL 0}
foreach {match flavour} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(R|L|SL)\s} $text] {
    if {[regexp {^\s*(TAPCELL|FILLER|DECAP)} $match]} continue
    incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {!$total} { puts stderr "no standard cell in $netlist"; exit 1 }
set share [expr {100.0 * $count(SL) / $total}]
puts [format "CELLS %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total $count(R) $count(L) $count(SL) $share]
if {$limit ne "" && $share > $limit} {
    puts stderr [format "SLVT share %.1f%% is over %s%%" $share $limit]
    exit 1
}
