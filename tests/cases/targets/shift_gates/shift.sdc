# Shift-mode constraints of the shift_gates test cases, in ps and fF
create_clock -name scan -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_input_delay -clock scan 200 [get_ports {valid d si}]
set_output_delay -clock scan 0 [get_ports q]
