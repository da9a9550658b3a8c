# RTL of mstg as fine-grained gates with the flow's register names, for scripts/fix_plan.py
yosys -import
foreach lib $::env(FIX_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top mstg -D SYNTHESIS --ignore-assertions --keep-hierarchy --blackboxed-module fakeram_256x64 \
  --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256 {*}$::env(FIX_FILES)
setattr -unset init
hierarchy -check -top mstg

# As flow/synth.tcl: no FSM recoding and no read registers in arrays, so that every register keeps its name
synth -top mstg -nofsm -noabc -nordff -run :check
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
flatten
opt_clean
setundef -zero
write_json $::env(FIX_JSON)
