# Ports, outline, nets and masters of a database, for check_views.py
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set out [open $env(CHECK_FACTS) w]

puts $out "design [$block getName]"
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach bterm [$block getBTerms] {
    puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}

# Supply nets are left out, since no SPEF carries them.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $out "net $terms [$net getName]"
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
    puts $out "master $name $count"
}
close $out
