yosys -import

set top $::env(TOP)
set reports $::env(REPORTS)
file mkdir $reports

# LIBRARY CELLS
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
set slang_args [list --keep-hierarchy --top $top -D SYNTHESIS]
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Unpacked arrays become registers one word each, as they are written, and state machines keep the
# RTL's encoding, so that every flop can take the name of a register bit of the RTL. Memory sharing
# would merge words into wide ones with other indices, and state machine recoding drops the
# RTL's state register.
yosys proc
opt_clean
memory -nowiden
synth -top $top -booth -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
# Each flop takes the name of the register bit that it holds before the purge drops the wire names,
# so that the layout can be compared with the RTL register by register.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt -purge

# FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# LOGIC
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $handle "set_load $::env(SYNTH_LOAD)"
close $handle
set script_args {}
if {$::env(ABC_SCRIPT) ne ""} {
  set script_args [list -script $::env(ABC_SCRIPT)]
}
abc -D $period_ps {*}$script_args -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# COUNT BY UNIT
tee -q -o [file join $reports synth_hierarchy.json] stat -json {*}$liberty_args

# FLAT NETLIST
# Cells get public names before flattening so that each keeps its unit in its name (u_lms.g123).
yosys rename -enumerate -pattern g% t:*
flatten
opt_clean -purge
setundef -zero
splitnets
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUFFER_CELL_AND_PORTS)
opt_clean -purge
tee -o [file join $reports synth_check.txt] check -mapped -assert
tee -o [file join $reports synth_stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
