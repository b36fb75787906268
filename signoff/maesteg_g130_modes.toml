# the 130 MHz layout, its modes and their constraints, for the grade's
# sign-off and its self-test supply run
design = "build/grade/design.json"

[files]
synth = "build/synth/maesteg.v"
odb = "build/final/maesteg.odb"
gds = "build/final/maesteg.gds"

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
