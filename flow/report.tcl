# Timing by unit and the layout picture of the placed design
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

# Timing as sign-off's functional mode sees it, with the test pins held
read_timing_libraries
read_db $env(STAGE_INPUT)
set ::scan_free 0
read_sdc $sdc_func
set_wire_models
set report_dir $env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement

# Units by instance path
# Kept modules are named after their first instance (ophelia_lane$ophelia.
# g_lane[0].u_lane), which gives the unit of every instance below it.
set units {}
set netlist [open [file join $build_dir 1_synth.v]]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\?([A-Za-z_0-9]+)\$[^.]+\.(\S+?)\s*\(} $line -> module path]} {
        dict set units $path $module
    }
}
close $netlist

proc unit_of {inst_name} {
    global units design
    set parts [split [string map {\\ ""} $inst_name] /]
    for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
        set path [join [lrange $parts 0 [expr {$depth - 1}]] .]
        if {[dict exists $units $path]} {
            return [dict get $units $path]
        }
    }
    return $design
}

# Worst setup paths at the slow corner
set paths [file join $report_dir timing_paths.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $paths

# Endpoints of every unit
set endpoints [file join $report_dir timing_endpoints.rpt]
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $endpoints
set summary {}
set file [open $endpoints]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
    set unit [unit_of [file dirname $endpoint]]
    dict update summary $unit entry {
        if {![info exists entry]} {
            set entry [list 0 1e9 0.0 0]
        }
        lassign $entry count worst total failing
        incr count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        set entry [list $count $worst $total $failing]
    }
}
close $file

set table [open [file join $report_dir timing_units.rpt] w]
puts $table "Setup at ss_100C_1v60, placement parasitics, scan flops, clock gates, 5% OCV, 0.4 ns uncertainty"
puts $table [format "%-16s %9s %9s %11s %9s" unit endpoints wns_ns tns_ns failing]
foreach unit [lsort [dict keys $summary]] {
    lassign [dict get $summary $unit] count worst total failing
    puts $table [format "%-16s %9d %9.3f %11.3f %9d" $unit $count $worst $total $failing]
}
close $table

# Layout picture
# Cells are too small to draw at this size, so the placement density map
# stands in for them.
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
    [file join $report_dir layout.png]
