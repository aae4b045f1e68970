include = ["signoff/revelstoke_each_compact.limits.toml", "signoff/compact_common.toml"]
design = "design.json"

# the 117.96 MHz grade: the core period of constraints/period.sdc
[[mode]]
name = "func"
sdc = ["constraints/period.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
