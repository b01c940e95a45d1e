include = "signoff/dme_pim_eco.limits.toml"
design = "design.json"
patience = 3

# The build folder; another one (a kept copy of a layout) with -D build=FOLDER.
[vars]
build = "build"

# The ECO is proved against the frozen netlist, the base's routed one.
[files]
synth = "$build/pnr/5_final.v"
def = "$build/eco/dme_pim_eco.def"
gds = "$build/eco/dme_pim_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/dme_pim_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/dme_pim_eco_shift.sdc"]

# FROZEN BASE
# The ECO resizes cells on its ports' paths only where the new size fits in
# place, so no start cell moves, and the placement needs no exception. The
# diodes that the router adds have no function and are not counted as cells.
[frozen]
start = "$build/pnr/5_final.def"
keep = ["ports", "logic", "clock_tree", "outline", "placement"]
reason = "the ECO moves the bin pins and changes sizes and wires only"

# ECO SHARE
# Cells added, moved or resized, against the base's placed cells. Resized cells
# count too, so the share is no smaller than the specification's added or moved.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# MACROS
# The layout was routed with copies of the kit's SRAM LEFs whose input pins
# carry an antenna gate area, so that nets into them get antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "u_out_ram.u_macro/addr1*"]
reason = "the macros' Liberty sets a 40 ps slew limit on address pins that no cell meets at the slow corner; each pin has its own inv_12 placed beside it and is held to the SDC's limit"

# PORT REGISTERS
# These are the 190 registers on the sample, estimate and bin port paths, which the clock-tree
# stage finds by their timed paths to and from the ports.
[[timing.offset]]
# A register that drives a port or another unit goes by the first name in the
# alphabet among the wires that carry it (smp_ready, est_wdata, bin_valid), and
# synthesis adds the kind of flop to it (smp_ready$_DFF_PP0_).
name = ["u_smp_in.entry_*", "u_smp_in.count*", "u_smp_in.ready*", "smp_ready*", "u_smp_in.wr_ptr*",
        "est_ready*", "ew_bank*", "est_wdata*", "ew_valid*", "ew_addr*", "ew_odd*",
        "u_est_in.hold*", "u_est_in.ready*", "u_est_in.word_*",
        "u_out_stage.ahead_count*", "u_out_stage.ahead_head*", "bin_*", "u_out_stage.next_*",
        "u_out_stage.valid_held*"]
reason = "the port budgets count from the clock at the pin, so the registers at the sample, estimate and bin ports hang on taps of their own that reach them before the core registers' mean arrival, by as much as the specification's clock aims for these groups allow and our clock report checks on the routed layout: west 1.5 to 2.9 ns and north-east 1.8 to 2.9 ns at the slow corner, 0.5 to 1.5 ns and 0.6 to 1.5 ns at the fast corner; the ports' own paths are timed with those arrivals"

# SCAN
# The specification budgets the scan ports in shift only. In func the scan
# outputs are held at 0, and the SDC gives the scan inputs 6.5 ns at the pin,
# after the registers' mean clock arrival.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow after the floorplan"

# RELEASED VIEWS
# make release-views copies these views of the release from build/views into views/.
[[rebuilt]]
committed = "views/dme_pim_eco/dme_pim_eco.lef"
built = "$build/views/dme_pim_eco/dme_pim_eco.lef"

[[rebuilt]]
committed = "views/dme_pim_eco/dme_pim_eco_slow.lib"
built = "$build/views/dme_pim_eco/dme_pim_eco_slow.lib"

[[rebuilt]]
committed = "views/dme_pim_eco/dme_pim_eco_typical.lib"
built = "$build/views/dme_pim_eco/dme_pim_eco_typical.lib"

[[rebuilt]]
committed = "views/dme_pim_eco/dme_pim_eco_fast.lib"
built = "$build/views/dme_pim_eco/dme_pim_eco_fast.lib"

[[rebuilt]]
committed = "views/dme_pim_eco/dme_pim_eco_func.sdc"
built = "$build/views/dme_pim_eco/dme_pim_eco_func.sdc"

[[rebuilt]]
committed = "views/dme_pim_eco/dme_pim_eco_shift.sdc"
built = "$build/views/dme_pim_eco/dme_pim_eco_shift.sdc"

# POWER
[power]
mode = "func"
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where a scan chain passes from clk flops to cfg_clk flops; transparent only while the chains shift"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 18, so these write-data bits are ignored as the interface specification states"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst_sync.meta", "u_core_rst_sync.release_q"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_port_rst_sync.meta", "u_port_rst_sync.release_q"]
reason = "register-port reset pin, asserted asynchronously and released through its own synchronizer in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.release_q", "u_port_rst_sync.release_q"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer that clears that side's handshake synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_pim_regs.req_port", "u_pim_regs.ack_core"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pim_regs.hold_addr", "u_pim_regs.hold_wdata", "u_pim_regs.hold_we"]
reason = "address, write data and write enable are held in cfg_clk flops from the request until the acknowledge returns, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pim_regs.read_data"]
to = ["cfg_rdata"]
reason = "read data is held in a core flop from the access until the request falls, and cfg_clk captures it only after the synchronized acknowledge"
