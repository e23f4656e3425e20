# Flow additions to the fast-mode constraints

# The flow leaves scan_en free, so that repair sees it drive the scan flops and clock
# gates as it does in shift mode.
unset_case_analysis [get_ports scan_en]

# Its 22 ns budget from ring_ck cannot reach the core and hb_ck flops within their periods,
# so the flow holds it to 10 ns as an asynchronous input. Shift mode times it in full.
unset_input_delay -clock ring_ck [get_ports scan_en]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
