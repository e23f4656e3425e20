# Pollucite-HBB sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# Planned size is about 38,000 placed instances; this is a ceiling at twice that
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power, which the macro models do not carry
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
# Longest bound on a Gray pointer, a synchronizer input or an asynchronous input.
# A Gray-coded bus must settle within the fastest functional period (hb_ck, fast mode).
max_delay_ns = 10.0

# Clocks by mode. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
# The PHY clocks run in shift mode too, where they reach only the clock mux's own flops.

[[timing.clock]]
name = "hb_ck"
modes = ["fast"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hb_ck"
modes = ["slow"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "dfi_fast"
modes = ["fast", "slow", "shift"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "dfi_slow"
modes = ["fast", "slow", "shift"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = "core"
modes = ["fast"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "core"
modes = ["slow"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = "ring_ck"
modes = ["fast", "slow"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

[[timing.clock]]
name = "scan_ck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Port budgets by interface and mode. The pad block and the PHY clock their
# registers at our clock ports, so budgets count from the clock pin's edge and
# the block's insertion delay is spent inside them. No minimum delay is given
# for any interface, so inputs are held from the clock edge itself.

[[timing.port]]
name = ["hb_*"]
modes = ["fast"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = ["hb_*"]
modes = ["slow"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = ["dfi_*"]
modes = ["fast"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.5]
against = "pin"

[[timing.port]]
name = ["dfi_*"]
modes = ["slow"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 11.0]
against = "pin"

[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
against = "pin"

# In shift mode the tester times every pin as it times the scan pins
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Bench figures, printed by the sustained-read run as 'FIGURE NAME VALUE'

# First read data of a read hit, in HyperBus clocks after the command-address
[[goal]]
figure = "bench_hit_latency_hb_clocks"
max = 14

# A 128-byte read-hit burst, first data word to last, in HyperBus clocks
[[goal]]
figure = "bench_burst_hb_clocks"
max = 64

# A line fill, first DFI read beat to last, in core cycles
[[goal]]
figure = "bench_fill_core_cycles"
max = 16

# Outline fixed at RTL freeze: 46% utilization of the synthesized cells and the seven
# macros, 1.6:1, long side east-west; die 2,809.10 by 1,769.84 um
[[goal]]
figure = "die_area_um2"
min = 4971600
max = 4971700
