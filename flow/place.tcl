# Electrical repair and detailed placement of mstg
source [file join [file dirname [info script]] common.tcl]
read_stage $::env(FLOW_OUT)/4_global_place.odb
source [file join [file dirname [info script]] clock_plan.tcl]

# Revision group, placed and locked first, so that the rest is legalized around it
source [file join [file dirname [info script]] revision.tcl]
set revision [revision_pairs]
revision_place $revision

estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Setup only: hold waits for the tree, since the planned arrivals are not the built ones.
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(PLACE_REPAIR_TNS)
detailed_placement
optimize_mirroring
check_placement -verbose
revision_check $revision place

estimate_parasitics -placement
report_design_area
report_tns
report_wns
global_connect
check_supplies
write_stage $::env(FLOW_OUT)/5_place.odb
