# Mondego-ACS functional mode

set clk_period 7.512
set hclk_period 20.0
source constraints/acs_clocks.sdc

# Hold scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/acs_ports.sdc
source constraints/acs_crossings.sdc
