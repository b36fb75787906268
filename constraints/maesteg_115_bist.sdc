set constraints [file dirname [info script]]
source $constraints/maesteg_115_func.sdc
source $constraints/bist.sdc
