set core_period 7.692
set constraints [file dirname [info script]]
source $constraints/func.sdc
