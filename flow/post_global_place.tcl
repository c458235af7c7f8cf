source $::env(FLOW_SCRIPTS)/tie_share.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/supplies.tcl
