include = ["signoff/daugava_wqs.limits.toml", "signoff/daugava_wqs_block.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/daugava_wqs.v"
odb = "build/final/daugava_wqs.odb"
gds = "build/final/daugava_wqs.gds"
