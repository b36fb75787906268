# A trial of two metal-only changes on release 2.3's layout, which is not
# released: the revision steps of Metal3 and then Via2 (make revision-trial).
# Only DRC, LVS and the antenna check are run on it.
include = ["signoff/maesteg_g130.limits.toml", "signoff/maesteg_common.toml"]
name = "maesteg_trial"
design = "build/grade/design.json"

[files]
synth = "build/synth/maesteg.v"
odb = "build/trial/maesteg.odb"
gds = "build/trial/maesteg.gds"

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/maesteg_func.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/maesteg_bist.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/maesteg_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/maesteg_capture.sdc"]
