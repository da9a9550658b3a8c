# Sign-off of mstg
include = ["signoff/mstg.limits.toml", "signoff/mstg.shared.toml"]
design = "design.json"

# In release 1.2's release run (run signoff_08_spares) the rtl check's first comparison ran into its
# 40-minute time-out under load and fell back to an optimised read of the RTL, which failed. With three
# times the time-out it passed in 188 s beside a routing stage and in 1,030 s in release 1.3's release
# run (run signoff_09_nak).
patience = 3

# The flow's build folder; make passes its own
[vars]
flow_out = "build/flow"

[files]
synth = "$flow_out/synth/mstg.v"
odb = "$flow_out/final.odb"
gds = "$flow_out/final.gds"

# Release 4.0's margins: setup at SS in func mode of at least 20 ps after the last stage, hold of at least 5 ps
# at FF in both modes, and REVISION read as 0x00004000 by the bench (its workload run prints the value read)
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "bench_revision"
min = 16384
max = 16384
