# Gives a database's SRAM instances the master of the flow's abstract
#
# A database keeps the masters of the LEF that it was made with, and OpenDB
# cannot take a master's obstructions away. So the instances are swapped to
# a copy under a temporary name, the old master is destroyed, the flow's
# LEF is read, and the instances are swapped to its master. The module
# hierarchy stays (a DEF round trip would lose it, and with it the SPEF
# names of the hierarchical nets).
#
# DB: input database, LEF: abstract to use, OUT: output database
source [file join [file dirname [info script]] .. .. flow ophelia setup.tcl]
set temporary_name ophelia_sram_swap

read_db $env(DB)
set db [ord::get_db]
set old [$db findMaster $sram_master]
if {$old eq "NULL"} {
    error "reabstract: no master $sram_master in $env(DB)"
}

proc swap_instances {from to} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            if {![$inst swapMaster $to]} {
                error "reabstract: swapMaster failed on [$inst getName]"
            }
            incr count
        }
    }
    return $count
}

# Copy of the abstract under the temporary name
set file [open $env(LEF)]
set text [read $file]
close $file
set copy [file join $project_root build reabstract $temporary_name.lef]
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [regsub -all "\\m$sram_master\\M" $text $temporary_name]
close $file

read_lef -library $copy
set temporary [$db findMaster $temporary_name]
set moved [swap_instances $sram_master $temporary]
# The new LEF's library takes the name of the old one, which goes too
set old_lib [$old getLib]
odb::dbMaster_destroy $old
if {[llength [$old_lib getMasters]] != 0} {
    error "reabstract: library [$old_lib getName] holds other masters"
}
odb::dbLib_destroy $old_lib

read_lef -library $env(LEF)
set new [$db findMaster $sram_master]
if {[swap_instances $temporary_name $new] != $moved} {
    error "reabstract: not every instance came back"
}
set temporary_lib [$temporary getLib]
odb::dbMaster_destroy $temporary
odb::dbLib_destroy $temporary_lib
puts [format "reabstract: %d instances on %s with %d obstructions, %d module instances" \
    $moved [$new getName] [llength [$new getObstructions]] [llength [[ord::get_db_block] getModInsts]]]
write_db $env(OUT)
