include = "signoff/oboe_gmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/oboe_gmp.v"
def = "build/flow/final/oboe_gmp.def"
gds = "build/flow/final/oboe_gmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own simulation models: the kit's print every access, which floods long runs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# Scan chains, lockup latches and the scan ports' wiring are added in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The SRAMs' Liberty asks 0.04 ns on address, data and mask pins, which no cell can drive
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/din0*", "*/wmask0*", "*/csb0", "*/csb1", "*/web0"]
reason = "the SRAM views set a 0.04 ns transition limit that no sky130hd cell meets; the SDC's limit stands for it"

# scan_in reaches only the scan data pins, which func holds idle; it still gets a core_clk budget there
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 10.0]
