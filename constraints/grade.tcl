# Speed grades of the core clock
#
# A grade is named by its core clock in MHz. GRADE, a Tcl variable (sign-off's
# mode variables) or else an environment variable (synthesis and the layout
# flow), selects one; without either the grade is 103 MHz, the
# specification's. Every other constraint, the port budgets in nanoseconds
# among them, is the same in each grade.
if {[info exists ::GRADE]} {
    set clk_grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set clk_grade $::env(GRADE)
} else {
    set clk_grade 103
}
# core clock period of each grade, in ns
set clk_grade_periods {103 9.708 120 8.333}
if {![dict exists $clk_grade_periods $clk_grade]} {
    error "grade.tcl: no speed grade '$clk_grade' (grades: [dict keys $clk_grade_periods])"
}
set clk_grade_period [dict get $clk_grade_periods $clk_grade]
