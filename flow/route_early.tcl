# Early global routing on the placed database, to judge congestion
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

open_stage $env(STAGE_INPUT)
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Track reserves, as the routing stage sets them
source [file join [file dirname [info script]] ophelia routing.tcl]

global_route -congestion_report_file [file join $report_dir congestion_markers.rpt] \
    -resistance_aware -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Congestion pictures, one a layer and one for all
# save_image draws offscreen (QT_QPA_PLATFORM=offscreen from make).
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend hidden -display_option [list $control false]
}
foreach layer {All met1 met2 met3 met4} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -width 800 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} \
        [file join $report_dir congestion_$layer.png]
}
