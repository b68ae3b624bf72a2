# FUNCTIONAL CONSTRAINTS
source $::env(MSE_PROJECT_DIR)/constraints/mse_func.sdc

# SCAN ENABLE
# scan_en is static in functional mode and changes only between shift and capture, which run at the shift
# clock's 10 ns (constraints/mse_shift.sdc). Its paths to the scan registers and the clock gates' test
# enables are therefore bounded at 7 ns: the shift period less the 3 ns that the shift mode gives the tester
# at every input. Placement buffers its 20,000 loads as chains of about 3.6 ns.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]
