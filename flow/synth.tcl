# Synthesis of mstg: flat, mapped to ASAP7 LVT at SS
yosys -import

set out $::env(FLOW_OUT)
set std_libs $::env(SYNTH_STD_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}

# Cells and macros as black boxes
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
# The hierarchy is kept until the flops are mapped to gates and named, and flattened after that.
set slang_args [list --top $::env(DESIGN_TOP) -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
foreach parameter $::env(DESIGN_PARAMS) {
  lappend slang_args -G $parameter
}
foreach include $::env(DESIGN_INCLUDES) {
  lappend slang_args -I $include
}
foreach define $::env(DESIGN_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_TOP)

# Run copies
# The copies of a stream's run decision (run_gate in gate control, run_copy in the stream) share their input,
# and synthesis would merge them into one flop. Each bit is made a flop of its own here and kept.
yosys proc
set run_copies {w:run_gate w:run_copy %u %ci1}
techmap {*}$run_copies {t:$dff} %i
select -assert-none {*}$run_copies {t:$dff} %i
select -assert-min 1 {*}$run_copies {t:$_DFF_P_} %i
setattr -set keep 1 {*}$run_copies {t:$_DFF_P_} %i

# Generic synthesis
# The stock adder map (FAx1, HAxp5) and the fine-grained ABC pass give slow adders on ASAP7,
# so arithmetic goes through the Kogge-Stone carry map and waits for the final ABC run.
# FSM recoding is off, because a recoded state register has no partner in sign-off's register match with the RTL.
# Read registers stay out of the arrays (-nordff): an array's read port would take over an address register
# and give its copy a generated name (the topology read of u_cfg.stage did).
synth -top $::env(DESIGN_TOP) -nofsm -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :check

# Register names
# Each flop takes the name of the bit that it drives inside its own module, so that equivalence and
# sign-off can pair registers, and the instance path is prefixed when the design is flattened.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
flatten
opt -purge

# Flops
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use_args
opt
setundef -zero

# Logic
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/synth/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(SYNTH_PERIOD_PS) -constr $out/synth/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# Register names again
# opt_dff rebuilds a flop under a generated name where it folds a reset or enable across a flattened
# boundary (u_cfg.rsp_value[31:24]), and the new cell keeps only the hdlname attribute of the old one.
# The names are put back from it after the last optimisation, and synthesis stops on any flop left unnamed.
yosys cd $::env(DESIGN_TOP)
set sequential {t:DFF* t:SDF* %u t:DHL* %u t:DLL* %u t:ICG* %u}
set unnamed [string trim [tee -q -s result.string select -list {*}$sequential n:\$* %i]]
foreach cell [split $unnamed "\n"] {
  if {$cell eq ""} continue
  set name [string range $cell [string length $::env(DESIGN_TOP)/] end]
  if {![regexp {attribute \\hdlname "([^"]+)"} [tee -q -s result.string dump $name] -> hdlname]} {
    error "synth: flop $name has a generated name and no hdlname"
  }
  yosys rename $name "\\[join $hdlname .]"
}
select -assert-none {*}$sequential n:\$* %i
yosys cd ..

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
tee -o $out/synth/check.rpt check
set stat_args {}
foreach lib [concat $std_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth/stat.rpt stat {*}$stat_args
tee -q -o $out/synth/stat.json stat -json {*}$stat_args

# Logic cells leave out buffers, ties and macros
proc count_cells {selection} {
  set listed [string trim [tee -q -s result.string select -list {*}$selection]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set all [count_cells {t:*_ASAP7_75t_*}]
set buffers [count_cells {t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*}]
set ties [count_cells {t:TIE*_ASAP7_75t_*}]
set flops [count_cells {t:DFF*_ASAP7_75t_*}]
set summary [open $out/synth/cells.txt w]
puts $summary "cells $all\nlogic_cells [expr {$all - $buffers - $ties}]\nbuffers $buffers\nties $ties\nflops $flops"
close $summary
puts "synth: [expr {$all - $buffers - $ties}] logic cells (buffers and ties aside), $flops flops, $buffers buffers"

write_verilog -noexpr -noattr -nohex -nodec $out/synth/mstg.v
