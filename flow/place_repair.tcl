source [file dirname [info script]]/common.tcl

load_checkpoint 6_scan_stitch
read_constraints
require_constrained
set_wire_parasitics
flow_dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
report_stage repair_design

# SETUP REPAIR
# Setup is repaired against the slow corner, where it binds. Hold waits for
# the clock tree.
repair_timing -setup -repair_tns 100
detailed_placement
repeatable_mirroring 0
estimate_parasitics -placement

global_connect
require_supplies_connected
check_placement -verbose
report_stage place_repair

save_checkpoint 7_place
