# Kaolin-MRN top level, functional mode
set sdc_dir [file dirname [file normalize [info script]]]
set core_period 943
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

source $sdc_dir/mrn_node.ports.sdc
source $sdc_dir/mrn_variation.sdc
