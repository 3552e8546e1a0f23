set block qrx_pipe
set platform asap7
set build_dir build/$block
set sdc_file constraints/$block.sdc

# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.8                  ;# width over height
# Cell area grows from the scan netlist to the routed partition by the
# repairs, the tree and the hold buffers: 6.3% in the first full pass
# (6,256 um2 projected before growth, 6,647 um2 routed).
set growth_to_route 0.06
set hold_buffers_per_input 5
set die_margin 0.54                   ;# die to core on every side

set region_shares {west 30 lookup 42 east 49}   ;# of the logic width
set macro_halo 2.0                    ;# on each macro edge that faces logic
set macro_row_halo 1.0                ;# no rows closer than this to a macro
set pin_strip_width 3.0               ;# room for hold buffers beside SRAM pins
set pin_strip_density 40              ;# percent of that strip open to other logic
set rec_to_east_edge 12.0             ;# descriptor registers between u_rec and the pins

# The lowest output pin of u_res0 lies 48 nm above its edge, inside the
# wide-metal spacing of the M4 obstruction of u_res1 when the two abut, so
# one row is left between them.
set result_gap 0.27

# Macros by query, so renamed wrapper levels still match
set key0_pattern *u_key0*
set key1_pattern *u_key1*
set res0_pattern *u_res0*
set res1_pattern *u_res1*
set rec_pattern *u_rec*

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25             ;# share of each layer's tracks kept from global routing
# Overflow counts tracks over the adjusted capacity. Up to 150, spread over
# edges that all keep free tracks, the detailed router has closed it.
set overflow_limit 150                ;# tracks, after the repairs of global routing
set slew_margin 10                    ;# percent of each slew limit kept for detailed routing

# West and east pins share one layer. A mirrored copy can then be placed on
# the top's tracks, which the M4 and M6 offsets together never allow.
set edge_pin_layers {M4}
set north_pin_layers {M5}

# SCAN
set scan_chains 10
set scan_chain_limit 1000
set scan_columns 8                    ;# snake columns per chain, even

# PLACEMENT
set place_density 0.62
set setup_margin 10                   ;# ps, for the wires of routing

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25               ;# ps, under sign-off's 30 ps at port registers
set hold_margin 5                     ;# ps, for the top's flat timing
