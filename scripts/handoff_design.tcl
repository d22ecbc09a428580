# A routed level as the chip reads it: final netlist, parasitics and one corner's views

proc read_handoff_design {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(HANDOFF_LEFS)] {
        read_lef $lef
    }
    set corner $::env(HANDOFF_CORNER)
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS) $::env(HANDOFF_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_LEVEL)
    read_spef $::env(HANDOFF_SPEF)
}
