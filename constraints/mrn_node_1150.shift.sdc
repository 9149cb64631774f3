# Kaolin-MRN top level, 1.15 GHz grade, scan shift mode
set sdc_dir [file dirname [file normalize [info script]]]
set grade_period 869
set core_period 10000
set apb_period 10000

# Shift clocks, still from two pins with no known phase between them
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/mrn_node_1150.ports.sdc
source $sdc_dir/mrn_variation.sdc
