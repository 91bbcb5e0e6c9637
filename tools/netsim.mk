# Netlist simulation (make scan-sim, make xcheck): the simulator's command line.
# tests/run_netsim adds a file list and the top module as the last two arguments.

NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
NETSIM = sh -c 'exec poppy sim -nospecify --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) -f "$$0" --top "$$1"'
export NETSIM
