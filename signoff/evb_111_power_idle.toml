# Idle power at typical (time markers only), on the layout of signoff/evb_111.toml
include = "signoff/evb_111.toml"

# Plusargs alone, since at 111 MHz the bench's workload run already names
# the grade's own cases folder
[power]
workload = "+test=workload +cases=tests/cases/idle_111"
