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

# Netlist structure

[[allow]]
what = "constant_output"
names = ["dfi_address_p1", "dfi_bank_p1", "dfi_ras_n_p1", "dfi_cas_n_p1", "dfi_we_n_p1", "dfi_cs_n_p1"]
reason = "at 1:2 every command goes on phase 0, and phase 1 carries a deselect (DFI 3.1, command interface)"

[[allow]]
what = "constant_output"
names = ["dfi_frequency[1]", "dfi_frequency[2]", "dfi_frequency[3]", "dfi_frequency[4]"]
reason = "the block uses two PHY frequencies, 0 and 1, so the upper bits of the frequency index stay 0"

[[allow]]
what = "constant_output"
names = ["hb_rwds_out[0]"]
reason = "read data leaves on the rising hb_ck edge only, so the falling-edge half of the strobe is always 0"

[[allow]]
what = "unread_input"
names = ["dfi_rddata_valid_p1"]
reason = "the PHY returns both phases of a read together, so the datapath takes phase 0's valid; phase 1's is read only by an assertion"

# Clock-domain crossings
# Entries with an explicit destination come before the wider ones that share a source.

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_q"]
to = ["u_fe.u_registers.u_clear_overflow_sync.meta"]
reason = "the ring's clear_overflow bit is a level, taken into hb_ck by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_q"]
to = ["u_clocks.u_core_mux.ring_fast_meta"]
reason = "the ring's rate bit is taken into dfi_fast by a two-flop synchronizer, whose output the boot rate copies until it freezes"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_mux.boot_fast_done"]
to = ["u_clocks.u_core_mux.boot_slow_meta"]
reason = "the boot rate's freeze is taken into dfi_slow by a two-flop synchronizer before the slow enable may set"

[[crossing]]
scheme = "static"
from = ["u_clocks.u_core_mux.boot_rate_slow"]
to = ["u_dram_ctl.sel_slow", "u_dram_ctl.rate_slow", "u_dram_ctl.frequency_slow"]
reason = "the boot rate freezes three falling edges of dfi_fast after the mux's reset release, before either enable can set and so before the core clock's first edge, and holds until dfi_rst_n stops the core clock again; the rate registers load it only while the core reset holds them"

[[crossing]]
scheme = "other"
from = ["u_dram_ctl.sel_slow", "u_clocks.u_core_mux.boot_rate_slow", "u_clocks.u_core_reset.rst_n"]
to = ["u_clocks.u_core_mux.en_fast_meta", "u_clocks.u_core_mux.en_slow_meta"]
reason = "the clock mux's select is the frozen boot rate while the core is in reset and the sequencer's rate after it; the rate loads the boot rate during the reset, so the select keeps its value when the reset ends, and the rate changes only in the rate-change sequence with both enables settled, so each PHY clock's enable synchronizer sees one clean edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_mux.mux_fast_active", "u_clocks.u_core_mux.mux_slow_active"]
to = ["u_clocks.u_core_mux.en_fast_meta", "u_clocks.u_core_mux.en_slow_meta", "u_dram_ctl.u_sync_fast_active.meta", "u_dram_ctl.u_sync_slow_active.meta"]
gated_by = ["u_dram_ctl.sel_slow", "u_clocks.u_core_mux.boot_rate_slow", "u_clocks.u_core_mux.boot_slow_done", "u_clocks.u_core_reset.rst_n"]
reason = "each PHY clock's mux enable is synchronized on that clock's falling edge from the other enable and the select, which is the clock mux's select; the sequencer reads both enables through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wptr_gray", "u_cmd_fifo.wptr_bin[2]", "u_cmd_fifo.rptr_gray", "u_cmd_fifo.rptr_bin[2]",
        "u_wdat_fifo.wptr_gray", "u_wdat_fifo.wptr_bin[4]", "u_wdat_fifo.rptr_gray", "u_wdat_fifo.rptr_bin[4]",
        "u_rret_fifo.wptr_gray", "u_rret_fifo.wptr_bin[3]", "u_rret_fifo.rptr_gray", "u_rret_fifo.rptr_bin[3]"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer; synthesis merges each pointer's top Gray bit with the binary count's equal top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.config_get", "u_ring.config_put", "u_ring.config_pending", "u_dram_ctl.dram_ready", "u_dram_ctl.rate_busy",
        "u_dram_ctl.rate_slow", "u_fe.host_active", "u_fe.u_registers.write_overflow"]
reason = "handshake and status levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_wdat_fifo.storage", "u_rret_fifo.storage"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
reason = "the ring holds the configuration word still while config_put is raised, and the core loads it only after its synchronizer has seen config_put"

[[crossing]]
scheme = "reset"
from = ["hb_rst_n"]
to = ["u_clocks.u_hb_reset.meta", "u_clocks.u_hb_reset.rst_n", "u_clocks.u_hb_link_reset.meta", "u_clocks.u_hb_link_reset.q"]
reason = "hb_rst_n asserts the hb_ck resets at once, with everything else on hb_ck, and is released through their two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["dfi_rst_n"]
to = ["u_clocks.u_core_reset.meta", "u_clocks.u_core_reset.rst_n", "u_clocks.u_core_link_reset.meta", "u_clocks.u_core_link_reset.q",
      "u_clocks.u_core_mux.u_fast_reset.meta", "u_clocks.u_core_mux.u_fast_reset.rst_n", "u_clocks.u_core_mux.u_slow_reset.meta", "u_clocks.u_core_mux.u_slow_reset.rst_n"]
reason = "dfi_rst_n asserts the core resets and the mux resets at once, which stops the core clock, and is released through their two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clocks.u_ring_reset.meta", "u_clocks.u_ring_reset.rst_n"]
reason = "ring_rst_n asserts the ring_ck reset at once and is released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hb_rst_n", "dfi_rst_n"]
to = ["u_clocks.u_core_link_reset.meta", "u_clocks.u_hb_link_reset.meta"]
reason = "the far side's reset pin asserts each link reset through a two-flop synchronizer on the near side's free-running clock"

# Register names
# Synthesis maps the prefetch tag array as three banks of sixteen lines, whose bit names
# do not follow the RTL's line index, and merges registers that always hold equal values.

[[retimed]]
registers = ["u_pb.u_tags.line_tag", "u_pb.u_tags.sector_valid", "u_pb.u_tags.allocated", "u_pb.u_tags.miss_pending",
             "u_pb.u_stream.stream_index", "u_pb.u_data.skid_word"]
reason = "synthesis renames the prefetch tag array by bank and merges equal registers, so these have no register of the same name and meaning in the final netlist"
