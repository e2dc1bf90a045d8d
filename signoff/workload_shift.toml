# ==============================================================================
# workload_shift.toml : shift peak workload for power and IR
# ==============================================================================

# Random data through every chain, over the shift run's window
[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_from_ns"
to_ns    = "shift_to_ns"
