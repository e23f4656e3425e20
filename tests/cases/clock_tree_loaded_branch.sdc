# Fast-mode view with 2 pF of extra wire on the prefetch buffer's gated clock, as an
# unbuffered branch would have. Its registers then see the clock far over 3.5 ns after
# the edge at the port.

source [file join [file dirname [info script]] .. .. constraints fast.sdc]

set_load 2.0 [get_nets core_clk_pb]
