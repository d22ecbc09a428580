# Regulator slice: a late change on a saved database, named by ECO_DATABASE and ECO_SCRIPT

source flow/ats_slice/setup.tcl
source flow/common/eco.tcl
apply_eco $::env(ECO_DATABASE) $::env(ECO_SCRIPT)
read_sdc $::env(SDC_FUNC)
set_layer_values
estimate_parasitics -placement
report_stage_timing 9_eco
save_stage 9_eco
