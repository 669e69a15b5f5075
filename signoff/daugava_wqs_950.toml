include = ["signoff/daugava_wqs_950.limits.toml", "signoff/daugava_wqs_block.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/daugava_wqs.v"
odb = "build/final/daugava_wqs.odb"
gds = "build/final/daugava_wqs.gds"

# the 950 MHz grade, on the one final database
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1052" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the bench runs the core clock at 1.176 ns unless it is given the grade's period
[power]
workload = "test=workload +period_ns=1.052"
