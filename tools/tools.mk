# Tool command lines

THREADS ?= 8

# Synthesis: tools/synth.tcl reads its inputs from the SYNTH_* variables
SYNTH = gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref --threads $(THREADS)

# Place and route: one OpenROAD Tcl script a stage
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Equivalence: a job file written from tools/equiv.yaml.in
EQUIV = eqcheck --config

# Simulation
SIM = poppy sim

# Four-state runs of the project's own checks: $(1) top, $(2) files,
# $(3) defines, $(4) plusargs
CHECK_THREADS ?= 4
CHECK_SIM = $(SIM) --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
	$(addprefix -I,$(CHECK_INCLUDES)) $(addprefix +define+,$(3)) --top $(1) $(2) $(4)

# Price of the leakiest threshold in synthesis, which holds the SLVT share
LEAK_PRICE ?= 0.1

# Clock tree skew bound, passed to the tile and top clock stages
CTS_OPTIONS = -max_skew 25

# Procedures in laypnr's own commands that the top's layout scripts call
export FLOW_HOOKS := tools/hooks.tcl
