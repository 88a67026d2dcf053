# Synthesis for both levels

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Liberty arguments
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Coarse synthesis, flat below the top; a hardened tile stays a black box
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

opt -purge

# Find registers behind two gates of the RTL
# A register on the clock of an RTL gate that itself sits behind another RTL gate keeps its
# enable as a multiplexer. A third gate level there would lengthen the deepest branch of the
# tree, which sets the insertion delay that every other branch is balanced to.
select -set gated_nets t:sg13g2_slgcp_1 %x:+\[GCLK\] w:* %i
select -set second_gates @gated_nets %x:+\[CLK\] t:sg13g2_slgcp_1 %i
select -set deep_nets @second_gates %x:+\[GCLK\] w:* %i
select -set deep_flops @deep_nets %x:+\[C\] t:\$_*DFF* %i
dffunmap -ce-only @deep_flops

# Gate clocks of enabled registers
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Open every inferred gate in shift
# The RTL gates already have SCE on scan_en; clockgate leaves the pin open.
set inferred [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:\$auto\$clockgate* %i]
set gate_count 0
foreach path [split [string trim $inferred] "\n"] {
  if {$path eq ""} continue
  set cell [lindex [split $path "/"] end]
  connect -port $cell SCE scan_en
  incr gate_count
}
puts "Connected SCE of $gate_count inferred clock gates to scan_en"

# Name registers after their outputs for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*

# Map latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Map logic
setundef -zero
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Strip parameters from black-box instances, which OpenSTA cannot read
foreach macro [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$macro]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$macro
  }
}

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
