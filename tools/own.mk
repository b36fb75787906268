# scan shift and four-state runs in Poppy, with the kit's cell models
# Specify blocks are left out (-nospecify), because the SRAM models' hold
# checks fire on every zero-delay edge. A run longer than OWN_SIM_SECONDS fails.
OWN_SIMULATOR = poppy sim
OWN_SIM_FLAGS = --seed 1 --timescale 1ns/1ps -nospecify
OWN_SIM_SECONDS ?= 900

# one run: file list, top, plusarg file or nothing, log, define or nothing
own_sim = timeout $(OWN_SIM_SECONDS) $(OWN_SIMULATOR) -f $(1) $(if $(3),-f $(3)) $(if $(5),-D $(5)) --top $(2) $(OWN_SIM_FLAGS) > $(4) 2>&1
