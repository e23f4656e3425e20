# The plan's outline and utilization ceiling, as fixed at RTL freeze (Pollucite-HBB plan, derived sizes)

set plan_die {2809.10 1769.84}
set plan_core {2788.98 1740.80}
set plan_utilization_max 0.60
