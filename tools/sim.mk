# Simulator commands, included by the project's simulation scripts

SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_CPUS ?= 0-3
SIM_RUN = taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED)

# Four-state run of a file list: SIM_FILES (a -f list), SIM_TOP, SIM_ARGS (plusargs)
.PHONY: four-state
four-state:
	$(SIM_RUN) -f $(SIM_FILES) --top $(SIM_TOP) -DFUNCTIONAL --timescale 1ns/1ps -nospecify $(SIM_ARGS)

# Scan-shift run of a routed netlist with the kit's cell models: SIM_FILES, SIM_TOP, and SIM_INCLUDE, the
# folder of the headers generated for the level
.PHONY: scan-shift
scan-shift:
	$(SIM_RUN) -f $(SIM_FILES) --top $(SIM_TOP) +incdir+$(SIM_INCLUDE) --timescale 1ns/1ps -nospecify $(SIM_ARGS)
