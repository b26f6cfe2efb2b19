# Floorplan stage: netlist to a floorplan with macros, pins, grid and scan flops
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]
source [file join [file dirname [info script]] lib scan.tcl]

read_kit
read_verilog $env(STAGE_INPUT)
link_design $design
read_constraints

source [file join [file dirname [info script]] ophelia floorplan.tcl]

# Scan flops before the grid, so that their supplies join it
scan_replace $scan_twins scan_en

source [file join [file dirname [info script]] ophelia grid.tcl]

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
report_design_area
save_stage $env(STAGE_OUTPUT)
