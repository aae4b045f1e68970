include = ["signoff/revelstoke_each_compact_x100.limits.toml", "signoff/compact_common.toml"]
design = "design_x100.json"

# the 122.88 MHz grade on the layout of revelstoke_each_compact: the core
# period of constraints/period_x100.sdc, the bench at 8.138 ns
[[mode]]
name = "func"
sdc = ["constraints/period_x100.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power on the workload at the air rate of 122.88 MHz: the frames of workload
# with a sample instant every 50 core cycles
[power]
workload = "test=workload_x100"
