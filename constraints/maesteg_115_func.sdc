set core_period 8.695
set constraints [file dirname [info script]]
source $constraints/func.sdc
