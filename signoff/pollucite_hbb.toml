include = "signoff/pollucite_hbb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
# The flow closes all three on one layout, with the tree built in fast mode.

[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
# The flow's copies of the LEFs add an antenna gate area to every input pin.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM views limit these pins to a 0.04 ns slew, which no kit cell can drive; the SDC's 1.0 ns ceiling holds them"

# Scan
# The flow replaces the flops and stitches eight chains between the RTL's scan ports.

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL ties scan_out low"
