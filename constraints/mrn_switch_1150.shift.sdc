# Switch partition, 1.15 GHz grade, scan shift mode
set sdc_dir [file dirname [file normalize [info script]]]
set period 10000

# Shift clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/mrn_switch_1150.ports.sdc
source $sdc_dir/mrn_variation.sdc
