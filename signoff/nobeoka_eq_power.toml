include = ["signoff/nobeoka_eq.limits.toml", "signoff/nobeoka_eq.setup.toml"]
design = "build/power/design.json"

# Release 1.1, the memory clock gate ECO on release 1.0's final database.
# `make eco_rtl` writes the patched RTL and its design.json.
[files]
synth = "build/power/synth/nobeoka_eq.v"
odb = "build/power/final/nobeoka_eq.odb"
gds = "build/power/final/nobeoka_eq.gds"

[frozen]
start = "build/final/nobeoka_eq.odb"
keep = ["placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "power_mw"
max = 43.0

# The patch edits the patched RTL that `make eco_rtl` leaves in build/power.
[[fault]]
patch = "tests/cases/store_gate_early.patch"
fails = "bench"
