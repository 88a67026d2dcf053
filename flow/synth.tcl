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

# Keep equal registers apart
# opt_merge otherwise folds registers with the same inputs into one, and the
# RTL comparisons then have to match one flop to several RTL registers.
setattr -set keep 1 t:\$*dff* t:\$_*DFF*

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

# Map set flip-flops to the kit's set and reset scan flop
# The kit has no plain flop with a set, and dfflibmap would hold such a
# register inverted in a reset flop under the register's own name. The scan
# enable goes to scan_en at once and the scan data to the flop's own D.
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_??0_ 01 -cell \$_DFF_PN1_ 01
set set_map $::env(OBJECTS_DIR)/set_flop_map.v
set handle [open $set_map w]
puts $handle "// Written by flow/synth.tcl"
puts $handle {module \$_DFF_PN1_ (input C, input R, input D, output Q);
  sg13g2_sdfbbp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SCD(D), .SCE(1'b0), .SET_B(R), .RESET_B(1'b1), .Q(Q));
endmodule}
close $handle
techmap -map $set_map
set set_flops [tee -q -s result.string select -list t:sg13g2_sdfbbp_1]
set set_count 0
foreach path [split [string trim $set_flops] "\n"] {
  if {$path eq ""} continue
  set cell [lindex [split $path "/"] end]
  connect -port $cell SCE scan_en
  incr set_count
}
puts "Mapped $set_count set flip-flops to sg13g2_sdfbbp_1"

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
