# Ahead of the placement stage's legalizer: crowded cells off the critical
# cones are split (flow/decompose.tcl), then the wide cells are padded.

source $::env(FLOW_SCRIPTS)/decompose.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl
