# BAD CASE
# Hand-off constraints that still source a file of the flow, which is not there for the chip.
# The read-back of the views must refuse them.
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
source constraints/port_budgets.tcl
