# The shift_gates test cases' constraints with 500 ps of hold uncertainty, which no
# register-to-register path behind the gate meets
source [file join [file dirname [info script]] shift.sdc]
set_clock_uncertainty -hold 500 [all_clocks]
