# Final stage: database, DEF and netlist, then extracted parasitics and timing
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set output_dir [file dirname $env(STAGE_OUTPUT)]
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Net names
# insert_buffer names a buffer and its new net from one counter, so the
# clock-tree stage's trim buffers (flow/cts.tcl) left 81 nets that share
# the name of another trim buffer. A SPEF node of such a net
# (u_input/clktrim27159:14) then reads as a pin of that instance, and the
# net loses its parasitics (STA-1652). Such nets are renamed here, before
# the views are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    set suffix 0
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        set new_name ${name}_net[incr suffix]
    }
    $net rename $new_name
    incr renamed
}
puts "finish: $renamed nets renamed that shared an instance's name"

# Views
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage $env(STAGE_OUTPUT)
write_def [file join $output_dir 6_final.def]
write_verilog [file join $output_dir 6_final.v]
write_verilog -include_pwr_gnd [file join $output_dir 6_final_pg.v]

# Extraction, one rule set a corner
foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner_rules($corner)
    extract_parasitics -ext_model_file $corner_rules($corner)
    write_spef [file join $output_dir 6_final_$corner.spef]
}

# Timing on the extracted wires
set ::scan_free 0
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner $corners {
    read_spef -corner $corner [file join $output_dir 6_final_$corner.spef]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir final_hold.rpt]
report_design_area
