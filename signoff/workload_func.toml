# ==============================================================================
# workload_func.toml : functional peak workload for power and IR
# ==============================================================================

# Every stack full in weighted mode, over the workload run's steady window
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"
