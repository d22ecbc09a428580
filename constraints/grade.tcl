# Speed grades of the block (times in ps). Every functional-mode SDC sources this file, so
# the two grades differ only in the period and the port budgets, which stay the same shares
# of the period at both. The layout is built once at the faster grade and signed off at both.
#
#   grade   core_clk   axi_clk (core / 2)
#   1190    840 ps     1680 ps
#   1250    800 ps     1600 ps
#
# ATS_GRADE names the grade, as an environment or a global Tcl variable; unset, it is 1190.
# An unknown grade is an error, never a default.

if {[info exists ::env(ATS_GRADE)] && $::env(ATS_GRADE) ne ""} {
    set ats_grade $::env(ATS_GRADE)
} elseif {[info exists ::ATS_GRADE]} {
    set ats_grade $::ATS_GRADE
} else {
    set ats_grade 1190
}
switch -- $ats_grade {
    1190 { set core_period 840 }
    1250 { set core_period 800 }
    default { error "constraints/grade.tcl: unknown speed grade '$ats_grade' (1190 or 1250)" }
}
set axi_period [expr {2 * $core_period}]

# A budget as a whole percentage of a period, in whole ps (every share below gives whole ps
# at both grades, so no rounding enters).
proc ats_share {period percent} {
    set product [expr {$period * $percent}]
    if {$product % 100 != 0} {
        error "constraints/grade.tcl: $percent% of $period ps is not a whole ps"
    }
    return [expr {$product / 100}]
}
