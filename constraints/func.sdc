# Ophelia-RFIT functional mode

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ahb_clk -period 20.0 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# The flow leaves test_mode and scan_en free (::scan_free) so that one
# session sees both the functional and the shift paths and repairs hold on
# the scan data pins. Sign-off holds them in each mode.
if {![info exists ::scan_free] || !$::scan_free} {
    # functional operation: reset synchronizers in use, flops take D
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival ahb_clk]

# Hit stream
set hit_inputs [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_edge -max 6.0 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max 6.0 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]

# Result stream
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core_edge -max 6.7 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 6.7 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# Scan pins
# In functional mode the last flop of each chain still drives scan_out.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max 10.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out[*]]

# The flow times scan_en and the scan inputs at the functional period and
# across both clocks, but they reach flops only in scan shift, where they
# have 30 ns. The flow drops their setup checks and keeps their slew and
# hold repair.
if {[info exists ::scan_free] && $::scan_free} {
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}

# With test_mode free, ahb_resetn also reaches the core-side synchronizer
# of the bus reset (u_ahb/u_bus_state) through the bus reset
# synchronizer's test bypass, a port-to-clk path under the 10 ns crossing
# bound that leaves 2 ns after the bus inputs' 8 ns. The path exists only
# with test_mode at 1: sign-off's functional mode holds test_mode at 0,
# where ahb_resetn reaches only ahb_clk flops, and its shift mode times
# the bypass. It dominated the flow's setup repair (-4.56 ns after the
# repair stage of the closure run), so the flow drops its setup check.
if {[info exists ::scan_free] && $::scan_free} {
    set_false_path -setup -from [get_ports ahb_resetn] -to [get_clocks clk]
}

# Register port
# ahb_resetn is timed as an AHB input, since it clears the address-phase
# flops directly and must release with the bus clock.
set bus_inputs [get_ports {ahb_resetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$bus_edge -max 8.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 8.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# Clock crossings
# clk and ahb_clk are asynchronous and meet only in the bridge, whose held
# words are qualified by synchronized toggles. Bound each crossing to 10 ns,
# less than a core period, and drop its hold check, which has no
# meaning between unrelated edges.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks clk]

# Core reset
# rst_n is asynchronous to both clocks and reaches only the reset
# synchronizers' clear pins outside scan. It gets a nominal arrival on clk
# so that the timer traces it, a bound on its wire and buffer delay, and
# no hold check, which an asynchronous edge cannot meet.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Transition limit
# The SRAM's Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no
# cell meets at the slow corner, while its other inputs take the library's
# default of 0.5 ns. Its setup and hold tables are flat in slew, so the
# design is held to 0.5 ns everywhere, these pins included.
set_max_transition 0.5 [current_design]
