# Synthesis
yosys -import

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)

# Read cells and macros as black boxes
# Partitions are black boxes by their RTL ports, so synthesis needs none of their views.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
# The RTL's behavioural clock gate is left out and the flow's own module, built on the kit's ICG, takes its place.
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] ne "clock_gate.sv"} {
    lappend sources $file
  }
}
lappend sources flow/clock_gate.sv
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  -D CLOCK_GATE_CELL=$::env(CLOCK_GATE_CELL)]
foreach block $::env(BLOCKS) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# Elaborate to fine-grained logic, keeping every module
keep_hierarchy
set synth_args [list -top $design -noabc -booth -extra-map +/choices/kogge-stone.v]

# Keep the top's registers as the RTL writes them
# The top's netlist is compared with its RTL register by register, so at the top the state machine keeps
# its encoding and no register is merged into a RAM read port. The router's outside-map result has no reset
# and loads only ones into its upper bits, which synthesis would take as constant and remove, so those
# flops start at zero until they are mapped.
if {[llength $::env(BLOCKS)] > 0} {
  lappend synth_args -nofsm -nordff
  yosys proc
  setundef -zero -init query_router*/w:outside_result
}
synth {*}$synth_args
opt -purge

# Name registers after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map latches and flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
techmap -map $::env(LATCH_MAP)
setattr -unset init
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# Map logic for speed
setundef -zero
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(BUFFER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
# The mapping script leaves out fraiging. Yosys's default script took six minutes on the tile, this one
# 80 seconds for 5% more cell area.
abc -script flow/abc_speed.script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH_CELL) -locell {*}$::env(TIE_LOW_CELL)
insbuf -buf $::env(BUFFER_CELL) A Y

# Report
tee -o $out_dir/synth_check.txt check -mapped
tee -o $out_dir/synth_stat.txt stat -top $design {*}$liberty_args {*}[regsub -all {\S+} $::env(MACRO_LIBS) {-liberty &}]
check -assert -mapped

# Drop parameter values from partition instances
# The partitions are hardened with their defaults, and a netlist reader takes no parameters on a macro.
foreach block $::env(BLOCKS) {
  set cells [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$block
  }
}

# Write the netlist
write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v
