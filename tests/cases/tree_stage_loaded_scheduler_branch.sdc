# Fast-mode view with 2 pF of extra wire on the scheduler branch's gated clock, as an
# unbuffered run from the gate to its first buffers would have. Its registers then see
# the clock well after those of every other branch.

source [file join [file dirname [info script]] .. .. constraints fast.sdc]

set_load 2.0 [get_nets -of_objects [get_pins u_clocks.u_sched_gate.u_icg/GCLK]]
