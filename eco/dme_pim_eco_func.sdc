source constraints/dme_pim_func.sdc

# ECO PORT BUDGETS
# The ECO revision keeps every base constraint and moves two budgets later into
# the period: the sample inputs and the cleaned-bin outputs. smp_ready and
# bin_ready keep 3.70 ns.
set eco_port_delay 4.63
set_input_delay -clock clk -max $eco_port_delay $sample_inputs
set_output_delay -clock clk -max $eco_port_delay $bin_outputs
