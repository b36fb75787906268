# Runs of the power report: the netlist of a stage simulated in Poppy with a
# dump of every net, as the own checks simulate it (kit cell models, no
# specify blocks), and the report in OpenROAD, whose power engine is the one
# that sign-off measures with. laypnr's engine gave the registers' clock pins
# half the internal power of OpenROAD's for the same activity on release
# 2.0's layout (13.8 against 24.3 mW), so the report does not run in it.
POWER_SIMULATOR = poppy sim
POWER_SIM_FLAGS = --seed 1 --timescale 1ns/1ps -nospecify
POWER_SIM_SECONDS ?= 900
POWER_ENGINE = openroad -no_splash -exit

# one run: file list, top, plusarg file, dump, log
power_sim = timeout $(POWER_SIM_SECONDS) $(POWER_SIMULATOR) -f $(1) -f $(3) --top $(2) $(POWER_SIM_FLAGS) -vcd $(4) > $(5) 2>&1
