# Fast mode with the clock nets of the core's read-pointer synchronizers of the read-return
# FIFO loaded with 8 pF, which makes their clock several ns late against the core link
# synchronizer. They then take the hb_ck side's pointer jump at an edge at which the link
# synchronizer has not yet taken hb_rst_n.

source [file join [file dirname [info script]] .. .. constraints fast.sdc]

set_load 8.0 [get_nets -of_objects [get_pins {u_rret_fifo.gen_rptr_sync*.u_rptr_sync.meta*/CLK}]]
