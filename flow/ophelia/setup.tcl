# Ophelia-RFIT flow settings

# Design
set design ophelia
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $project_root build $design]
set flow_build [file join $project_root build flow]
set sdc_func [file join $project_root constraints func.sdc]
set sdc_shift [file join $project_root constraints shift.sdc]
# Runs repeat exactly only at one thread count.
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]

# Kit
set kit_ref $env(PDK_ROOT)/sky130A/libs.ref
set platform_lef $env(FLOW_HOME)/platforms/sky130hd/lef
set tech_lef $platform_lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $kit_ref/sky130_fd_sc_hd/lib
set site unithd

# SRAM macro
# The kit has only a typical view. The flow reads one copy of it for each
# corner, without the 0.04 ns pin limit (see the SDC) and under the
# corner's own library name, and a copy of the LEF with antenna gate areas,
# all written to build/flow by make.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [file join $flow_build $sram_master.lef]
set sram_lib_kit $kit_ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib

# Corners
set corners {slow fast}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rules(slow) $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set sram_lib(slow) [file join $flow_build ${sram_master}_slow.lib]
set sram_lib(fast) [file join $flow_build ${sram_master}_fast.lib]
set corner_rules(fast) $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Synthesis
# The weakest buffers stay out, because the resizer strung dozens of
# clkbuf_1 along the long nets of this die, 0.15 ns each.
set synth_corner slow
set clock_period_ps 13333
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*
    sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__ha_*
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1
}
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set buffer_cell {sky130_fd_sc_hd__buf_2 A X}

# Units kept as modules
# Lanes and banks stay apart, so synthesis cannot merge their equal
# registers into one flop that serves the whole die.
set kept_modules {
    ophelia_input ophelia_lane ophelia_cordic ophelia_xbar ophelia_bank
    ophelia_peak ophelia_refine ophelia_regs ophelia_ahb ophelia_sram
}

# Scan
# Each flop is swapped to the scan flop of the same function and drive.
set scan_twins {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
}
set scan_chains 8
set synchronizer_first_stage {sync[^/]*\.stage\\?\[0\\?\]}
set lockup_latch sky130_fd_sc_hd__dlxtn_1

# Placement
# The placer diverged on this floorplan at target densities of 0.68 and
# above (GPL-0998). At 0.5 the cells spread into the bank channels, but
# the wires grew by 7% and the early global route overflowed twice as
# much as at 0.6. Where the ECOs add logic, cells fill at most 85% of the
# target, which keeps 15% of that area free.
set place_density [expr {[info exists env(PLACE_DENSITY)] ? $env(PLACE_DENSITY) : 0.60}]
set eco_density [expr {0.85 * $place_density}]

# Timing repair
# Hold is repaired with 0.1 ns to spare, to cover the step from estimated
# to extracted parasitics at the fast corner.
set setup_margin 0.05
set hold_margin 0.10

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Physical cells
set antenna_diode sky130_fd_sc_hd__diode_2
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Supplies
set power_net VPWR
set ground_net VGND
