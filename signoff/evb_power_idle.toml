# Idle power at typical (time markers only), on the layout of signoff/evb.toml
include = "signoff/evb.toml"

[power]
workload = "test=workload +cases=tests/cases/idle"
