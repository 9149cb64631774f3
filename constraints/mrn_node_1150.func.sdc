# Kaolin-MRN top level, 1.15 GHz grade, functional mode
set sdc_dir [file dirname [file normalize [info script]]]
set grade_period 869
set core_period $grade_period
set apb_period 5000

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock, asynchronous to the core clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/mrn_node_1150.ports.sdc
source $sdc_dir/mrn_variation.sdc
