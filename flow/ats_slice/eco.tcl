# Regulator slice: a late change on a routed database, named by ECO_DATABASE and ECO_SCRIPT,
# made in metal alone on the spares that the database holds, with its nets routed again

source flow/ats_slice/setup.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
apply_metal_eco $::env(ECO_DATABASE) $::env(ECO_SCRIPT)

lassign [split $signal_layers -] bottom top
set violations [route_eco $bottom $top 8_eco]
save_stage 8_eco
if {$violations > 0} {
    error "eco: $violations violations left by the router"
}
