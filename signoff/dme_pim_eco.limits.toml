# The ECO revision: the base's limits with the ECO's own port budgets.
kind = "block"
kit = "sky130hd"
cells = 170000   # ceiling: twice the planned 85,000 standard cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# PORTS
[[timing.port]]
name = ["clk", "cfg_clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.63]    # the ECO tightens the sample input delay to 4.63 ns
output_ns = [0.0, 3.70]
against = "pin"

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 4.17]
output_ns = [0.0, 4.17]
against = "pin"

[[timing.port]]
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 3.70]
output_ns = [0.0, 4.63]   # the ECO tightens the cleaned-bin output delay to 4.63 ns
against = "pin"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_symbol_cycles"
max = 12960

# OUTLINE
# The die that 58% standard-cell utilization gives on the frozen netlist:
# 2,644.5 x 2,034.6 um (5,380,500 um2), with room for one 6.9 um routing-cell
# step of the outline.
[[goal]]
figure = "die_area_um2"
max = 5420000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.295
max = 1.305
