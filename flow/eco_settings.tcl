# Functional ECO settings

# The release 1.1 ECO starts from the signed-off 1.0 database and writes its stages apart from it
set eco_start_stage 15_eco
set eco_dir [expr {[info exists ::env(ECO_FLOW_DIR)] ? $::env(ECO_FLOW_DIR) : "build/eco/flow"}]

# Repair where the change reaches
# Hold is repaired to 5 ps more than the 1.0 margin, because the placement estimate of the patch stage read
# the new scan link after the engaged state 1.6 ps better than the sign-off extraction of the routed wires.
set eco_repair_setup_margin $eco_setup_margin
set eco_repair_hold_margin [expr {$hold_margin + 5}]
