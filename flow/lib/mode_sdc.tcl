source flow/$::env(SDC_LEVEL)/setup.tcl
source flow/lib/flow.tcl

# The level's constraints of one mode, written out as plain SDC on the final
# database. The constraints choose their mode by SIGNOFF_MODE and count the
# port budgets from the clock arrival, which the written file holds as a
# reference pin of each clock.
set build_dir $::env(SDC_BUILD)
set sdc_file $::env(SDC_CONSTRAINTS)
set mode $::env(SIGNOFF_MODE)
if {[info exists partition]} {
    set partition_dir $::env(SDC_PARTITION_DIR)
    set partition_lef $partition_dir/$partition.lef
    load_top_stage final $corner_names
} else {
    load_stage final $corner_names
}
read_spef $::env(SDC_SPEF)
read_constraints 1
set_propagated_clock [all_clocks]

# The driving cell is written with the name of the SS library that held
# it, which no other corner has, so the name is taken out.
set out $::env(SDC_OUT)
write_sdc -no_timestamp -digits 4 $out.next
set file [open $out.next]
set text [regsub -all -- {-library \S+ } [read $file] {}]
close $file
set file [open $out w]
puts -nonewline $file $text
close $file
file delete $out.next
puts "SDC $mode of [file tail $build_dir] from [file tail $sdc_file]"
