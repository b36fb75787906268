# the layout of the 130 MHz grade under the specification's 115 MHz limits
include = ["signoff/maesteg.limits.toml", "signoff/maesteg_common.toml"]
design = "design.json"

# Power and drop are taken over the workload's traffic: from the opening to
# the closing MARK record of the bench's workload run at 8.695 ns, where the
# bench's window_open variable rises and falls (make power-report, run
# peak_115).
[power]
from_ns = 54266.148
to_ns = 75551.508

[files]
synth = "build/synth/maesteg.v"
odb = "build/final/maesteg.odb"
gds = "build/final/maesteg.gds"

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/maesteg_115_func.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/maesteg_115_bist.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/maesteg_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/maesteg_capture.sdc"]
