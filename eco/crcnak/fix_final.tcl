# Final views of the fixed mstg: database, DEF, netlist and GDS, with the base's fill and decaps
source flow/common.tcl
read_db $::env(FLOW_OUT)/fix/fix.odb
set out $::env(FLOW_OUT)
check_placement -verbose
global_connect
check_supplies

write_stage $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# GDS, as the full flow's final stage writes it
set lyt $out/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}$::env(FLOW_LEFS) --reference-dir $out
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::env(DESIGN_TOP) -rd in_def=$out/final.def -rd in_files=$::env(FINAL_GDS) \
  -rd seal_file= -rd out_file=$out/final.partial.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $out/final.partial.gds $out/final.gds
puts "final: [file size $out/final.gds] bytes of GDS in $out/final.gds"
