# Picture of the final layout for the run records
read_db $env(STAGE_INPUT)

# Supply straps cover the die at this scale, so only signal wires are drawn.
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $env(PICTURE)
