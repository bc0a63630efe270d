include = "signoff/tarland_lsu.limits.toml"
name = "tarland_lsu-$variant"
design = "designs/tarland_lsu.json"

[vars]
variant = "base"

[files]
synth = "build/tarland_lsu-$variant/synth.v"
odb = "build/tarland_lsu-$variant/final.odb"
gds = "build/tarland_lsu-$variant/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
