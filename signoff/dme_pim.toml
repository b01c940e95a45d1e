include = "signoff/dme_pim.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dme_pim.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dme_pim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_pim_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
