# Tool commands for the Makefile and the layout stages

# Programs
SYNTH ?= gatesyn
PNR ?= laypnr
OPENROAD ?= openroad
SIM ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

# Thread counts, pinned so that runs repeat
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQ_THREADS ?= 4
SIGNOFF_JOBS ?= 4
THREADS ?= $(PNR_THREADS)

# Synthesis, followed by TOP OUT_DIR SDC LIBERTY LEF BLACK_BOXES and the RTL files
SYNTHESIZE = $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl $(SYNTH_THREADS)

# Place and route: a Tcl script of the layout stages
PLACE_AND_ROUTE = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Simulation: a file list, then the simulator's options
SIMULATE = $(SIM) sim

# Reference for equivalence: the RTL as one flat module of word-level cells
EQUIV_REFERENCE = $(SYNTH) ref --threads $(EQ_THREADS)

# Equivalence: a job file, run from its own folder
EQUIV_CHECK = $(EQCHECK) --config

# Sign-off
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)
SIGNOFF_VALIDATE = $(SIGNOFF) validate

# Simulation of a file list with cell timing off: LIST TOP
SIM_THREADS ?= 2
SIM_SEED ?= 1
simulate_list = $(SIMULATE) --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify -f $(1) --top $(2)

# The same from a two-state start of one module's instances, its registers and memory words:
# LIST TOP START MODULE, where START is 0, 1 or random:SEED
simulate_from = $(simulate_list) --two-state=$(3) --two-state-module $(4)
