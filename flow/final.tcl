# Final views of mstg: fill, supplies, database, DEF, netlist and GDS
source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_OUT)/9_eco.odb
set out $::env(FLOW_OUT)

# The revision pairs' routing obstructions come out, so the final database holds none
source [file join [file dirname [info script]] revision.tcl]
revision_unblock [revision_pairs]

# Fill
# Plain filler cells of every threshold flavour, since each row segment takes the implant of its neighbours.
# Decap cells go in before routing (routing stage), since here they would put M1 shapes beside the finished
# wiring.
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# Database, DEF and netlist
write_stage $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# GDS
# KLayout reads the DEF with the platform's layer map, and the cells stay instances of the kit's GDS.
# The SRAMs have no GDS in the kit, so their cells are left empty and are black boxes at sign-off.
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
