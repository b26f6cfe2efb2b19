# Ophelia-RFIT scan shift

# Clocks
# The tester drives both clock pins from one 25 MHz clock. The two clocks
# share period and waveform and have no exception between them, so they
# are timed as one group and a chain may cross between them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ahb_clk -period 40.0 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# scan shift: resets act directly, flops take the scan data pin
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Core-side pins
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*] hit_valid hit_data[*] res_ready}]
set core_outputs [get_ports {scan_out[*] hit_ready res_valid res_data[*] res_last}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Register port
set bus_inputs [get_ports {ahb_resetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$bus_edge -max 10.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 10.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# Transition limit
# The SRAM's Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no
# cell meets at the slow corner, while its other inputs take the library's
# default of 0.5 ns. Its setup and hold tables are flat in slew, so the
# design is held to 0.5 ns everywhere, these pins included.
set_max_transition 0.5 [current_design]
