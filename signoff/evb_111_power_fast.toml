# Workload power at the fast corner, on the layout of signoff/evb_111.toml
include = "signoff/evb_111.toml"

# The kit's fast SRAM view is characterized at -55 C, and it serves this
# corner's macro power too.
[power]
corner = "fast_1p32V_m40C"
