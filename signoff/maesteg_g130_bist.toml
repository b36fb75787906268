# The memory self-test at 130 MHz as the workload of power and static drop,
# for the supply check at 1.25 times its power. Only the bench, placement,
# power and ir groups are run (make supply-run-bist); the grade's own
# configuration is the sign-off.
include = ["signoff/maesteg_g130.limits.toml", "signoff/maesteg_common.toml", "signoff/maesteg_g130_modes.toml"]
name = "maesteg_g130_bist"

# The window is the self-test itself, from the rise of BUSY to its fall in
# the bench's bist run at 7.692 ns (make power-report, run bist_window); the
# run's ring set-up and read-out around it draw less.
[power]
workload = "test=bist,cases=cases_130"
mode = "bist"
from_ns = 41063.752
to_ns = 310337.596
