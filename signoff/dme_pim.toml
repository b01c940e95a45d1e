include = "signoff/dme_pim.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dme_pim.v"
def = "build/pnr/5_final.def"
gds = "build/pnr/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dme_pim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_pim_shift.sdc"]

# MACROS
# The layout was routed with copies of the kit's SRAM LEFs whose input pins
# carry an antenna gate area, so that nets into them get antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "u_out_ram.u_macro/addr1*"]
reason = "the macros' Liberty sets a 40 ps slew limit on address pins that no cell meets at the slow corner; each pin has its own inv_12 placed beside it and is held to the SDC's limit"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow after the floorplan"

# POWER
[power]
mode = "func"
workload = "test=workload"
