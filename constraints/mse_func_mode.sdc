# FUNCTIONAL MODE
# Read after constraints/mse_func.sdc. Scan shift is off in functional mode: every scan register takes its D
# input and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
