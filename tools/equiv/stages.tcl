# Synthesis stages of one level from the RTL, which guide the equivalence search

set_thread_count $env(EQUIV_THREADS)

foreach lib $env(EQUIV_LIBS) {
    read_liberty $lib
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $env(EQUIV_BOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $env(EQUIV_LEVEL) {*}$boxes {*}$env(EQUIV_RTL)

# The stages only name what the netlist is likely to hold, so one period and
# default effort do, whatever the flow's constraints.
synthesize -period 840 -stages $env(EQUIV_STAGES)
