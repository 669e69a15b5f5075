include = ["signoff/daugava_wqs.limits.toml", "signoff/daugava_wqs_block.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/daugava_wqs.v"
odb = "build/final/daugava_wqs.odb"
gds = "build/final/daugava_wqs.gds"

# the 850 MHz product, on the one final database
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1176" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
