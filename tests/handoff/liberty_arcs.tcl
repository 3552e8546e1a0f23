# A block's timing view read into the timer alone. One instance has its clock
# and pairs of an input and an output on ports of a wrapper. The timer gives
# each input's setup and hold paths, each output's path and the view's own
# clock to output arcs, at zero slew and load.
set lib_file $::env(ARCS_LIB)
set cell $::env(ARCS_CELL)
set clock_pin $::env(ARCS_CLOCK)
set wrapper $::env(ARCS_WRAPPER)

read_liberty $lib_file
set file [open $wrapper w]
foreach {input output} $::env(ARCS_PAIRS) {
    lappend ports $input $output
    lappend connections ".$input\($input\)" ".$output\($output\)"
}
puts $file "module arcs_check ($clock_pin, [join $ports {, }]);"
puts $file "  input $clock_pin;"
foreach {input output} $::env(ARCS_PAIRS) { puts $file "  input $input;\n  output $output;" }
puts $file "  $cell u_block (.$clock_pin\($clock_pin\), [join $connections {, }]);\nendmodule"
close $file
read_verilog $wrapper
link_design arcs_check

create_clock -name clk -period 10000 [get_ports $clock_pin]
foreach {input output} $::env(ARCS_PAIRS) {
    set_input_delay 0 -clock clk [get_ports $input]
    set_output_delay 0 -clock clk [get_ports $output]
}
set_load 0 [all_outputs]

foreach {input output} $::env(ARCS_PAIRS) {
    report_checks -from [get_ports $input] -path_delay max -format full -digits 1
    report_checks -from [get_ports $input] -path_delay min -format full -digits 1
    report_checks -to [get_ports $output] -path_delay max -format full -digits 1
    puts "ARCS [file tail $lib_file] $clock_pin to $output"
    report_edges -from u_block/$clock_pin -to u_block/$output -digits 1
}
