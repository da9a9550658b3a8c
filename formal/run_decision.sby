# Registered run decision. prove and prove_yices are the proof on free inputs and free clocks, cover drives the
# host port into a reopening of stream 0 after high water, and global repeats that stimulus with one implied
# global clock and the clock gates as wires. formal/prove.sh runs the tasks in a staged folder that holds rtl/,
# tb/models/ and design.f beside formal/.

[tasks]
prove
prove_yices
cover
global

[options]
prove: mode prove
prove: depth 2
prove_yices: mode prove
prove_yices: depth 2
cover: mode bmc
cover: depth 420
cover: expect fail
cover: vcd_sim on
global: mode bmc
global: depth 420
global: expect fail
global: vcd_sim on
~global: multiclock on
global: multiclock off

# The proof closes by k-induction at depth 1. It runs on Z3 as well as on Yices, because the installed Yices can
# pass a false property on wide sums. abc pdr had not closed it after 20 minutes.
[engines]
prove: smtbmc z3
prove_yices: smtbmc yices
cover: abc bmc3
global: abc bmc3

[script]
cover: read_verilog -formal phase.v
prove: read_slang --allow-hierarchical-const -F design.f --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256 run_decision.sv --top mstg_run_formal
prove_yices: read_slang --allow-hierarchical-const -F design.f --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256 run_decision.sv --top mstg_run_formal
cover: read_slang --allow-hierarchical-const -F design.f --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256 run_decision.sv run_decision_cover.sv --top mstg_run_cover
global: read_slang --allow-hierarchical-const -D GLOBAL_CLOCK -F design.f --blackboxed-module ICGx2_ASAP7_75t_L --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256 run_decision.sv run_decision_cover.sv --top mstg_run_cover
global: techmap -map global_icg.v t:ICGx2_ASAP7_75t_L

# SRAM outputs free
cutpoint -blackbox

prove: hierarchy -top mstg_run_formal
prove_yices: hierarchy -top mstg_run_formal
cover: hierarchy -top mstg_run_cover
global: hierarchy -top mstg_run_cover
proc
flatten

# Zero power-up state of the stimulus runs
cover: memory_map
cover: setundef -zero -init
global: memory_map
global: setundef -zero -init

[files]
rtl ../rtl
tb ../tb
design.f ../design.f
run_decision.sv
run_decision_cover.sv
phase.v
global_icg.v
