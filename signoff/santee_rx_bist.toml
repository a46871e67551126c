# ------------------------------------------------------------------
# santee_rx_bist.toml
# Power and IR drop of santee_rx in memory BIST
# ------------------------------------------------------------------

include = ["signoff/santee_rx.toml"]
name    = "santee_rx-bist"

# All five controllers run March C- at 120 MHz between the two figures
# that the bench's bistpower run prints
[power]
mode     = "bist"
workload = "+test=bistpower"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
