# Synthesis: SystemVerilog to sky130hd gates at the slow corner
yosys -import
source [file join [file dirname [info script]] ophelia setup.tcl]

set liberty $corner_lib($synth_corner)
set netlist $env(SYNTH_NETLIST)
set report_dir $env(SYNTH_REPORTS)
file mkdir $report_dir [file dirname $netlist]

# Sources
read_liberty -lib $liberty
read_liberty -lib $sram_lib_kit
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --threads $threads]
if {[info exists env(LANES)] && $env(LANES) ne ""} {
    lappend slang_args -G LANES=$env(LANES)
}
read_slang {*}$slang_args {*}$env(RTL_FILES)
hierarchy -check -top $design

# Hierarchy
# Only the units keep their modules. Wrappers, synchronizers and clock
# gates are flattened into their parents.
foreach unit $kept_modules {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
setattr -mod -unset keep_hierarchy $design
flatten
opt_clean -purge

# Arrays of registers
# Unpacked arrays come in as memories. Mapped here, before the memory passes
# can merge words into wider ones, each flop keeps the name of its RTL element
# (stage_vector[4][12], not stage_vector[1][62]), which the comparison with
# the RTL relies on.
yosys proc
memory_collect
memory_map
opt_clean

# Generic synthesis
# Adders get a Kogge-Stone carry network and stay out of the kit's full
# adder cell, which takes 1.2 ns at the slow corner. ABC then maps every
# cone for delay.
synth -top $design -booth -run begin:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Flip-flops
# Registers are named after the nets that they drive, so they keep their
# RTL names through placement and scan.
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_*DLATCH*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# Logic mapping
set constraint_file [file join $report_dir abc.constr]
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraint "set_load 0.005"
close $constraint
abc -liberty $liberty -constr $constraint_file -D $clock_period_ps {*}$dont_use_args
opt_clean -purge

# Ties and buffers
setundef -zero
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert -mapped

# Reports and netlist
tee -q -o [file join $report_dir cells.txt] stat -liberty $liberty -liberty $sram_lib_kit

# One line a module, cells and area without its submodules
set file [open [file join $report_dir cells.txt]]
set summary [open [file join $report_dir cells_by_module.txt] w]
puts $summary [format "%-60s %8s %12s" module cells area_um2]
set module ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
        set module $name
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> cells area]} {
        puts $summary [format "%-60s %8d %12.0f" $module $cells $area]
        set module ""
    }
}
close $file
close $summary
write_verilog -noattr -noexpr -nohex -nodec $netlist
