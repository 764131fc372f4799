# Idle power at typical (time markers only), on the layout of signoff/evb_111.toml
include = "signoff/evb_111.toml"

[power]
workload = "test=workload +cases=tests/cases/idle_111"
