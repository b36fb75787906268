include = ["signoff/maesteg_g130.limits.toml", "signoff/maesteg_common.toml", "signoff/maesteg_g130_modes.toml"]

# Power and drop are taken over the workload's traffic: from the opening to
# the closing MARK record of the bench's workload run at 7.692 ns, where the
# bench's window_open variable rises and falls (make power-report, run peak).
[power]
from_ns = 54652.814
to_ns = 73482.830
