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

# Coverage exclusions

[[coverage.exclude]]
module = "phb_clocks"
text = ["= scan_mode ?"]
reason = "scan_mode bypasses the reset synchronizers only in scan shift, and every functional run holds scan_mode at 0 with scan_ck still"

[[coverage.exclude]]
module = "phb_dram_control"
text = ["default: begin"]
reason = "default of the sequencer's state case, whose nine states are all listed; no input leads to an unused state code"

[[coverage.exclude]]
module = "phb_write_buffer"
text = ["default: state_next = IDLE;"]
reason = "default of the operation sequence case, whose seven states are all listed; no input leads to the unused code"

[[coverage.exclude]]
module = "phb_dram_control"
text = ["(refresh_pending == 2'd3) ? refresh_pending"]
reason = "a due refresh is taken before the next queue entry, and the count stops during a rate change, so refresh_pending never stands at 3 when the timer ticks again"

[[coverage.exclude]]
module = "phb_scheduler"
text = ["end else if (command_wait == 0) begin"]
reason = "command_wait is loaded only when a maintenance command issues, and that operation ends only once it is back at zero, so a new operation always finds it at zero"
