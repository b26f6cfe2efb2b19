# Ophelia-RFIT global-routing resources

# Layer adjustments
# One reserve a layer over the whole die. A regional reserve over the
# central channel made the router wrap the capacity of tiles that had none
# left (GRT-0113, "reducedCap: 0, 65522", 132 tiles in the routed run of
# commit 8a605da), which then read as 65,535 free tracks. On the
# tile-aligned floorplan the early global route used 48% of the tracks and
# overflowed by 3,971 with these reserves and by 5,396 with 0.25, 0.20,
# 0.10 and 0.05. Before the alignment, 0.45, 0.35, 0.15 and 0.10 gave
# 33,142, with met1 and met2 at 80% and 83% (run record
# *Floorplan attempts at the specified outline*, Routed outline).
set adjustment [expr {[info exists env(ROUTING_ADJUSTMENT)] ? $env(ROUTING_ADJUSTMENT) : {0.20 0.15 0.05 0.05}}]
foreach layer {met1 met2 met3 met4} value $adjustment {
    set_global_routing_layer_adjustment $layer $value
}
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "routing: layer adjustments [join $adjustment { }] on met1 to met4"
