include = ["signoff/nobeoka_eq.limits.toml", "signoff/nobeoka_eq.setup.toml"]
design = "design.json"

[files]
synth = "build/synth/nobeoka_eq.v"
odb = "build/final/nobeoka_eq.odb"
gds = "build/final/nobeoka_eq.gds"
