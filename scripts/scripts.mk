include scripts/sim.mk
include scripts/timing.mk
include scripts/picture.mk
include scripts/layout.mk
include scripts/gate_sim.mk
include scripts/views.mk
include scripts/tree_stage.mk
