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

# Equivalence of a netlist with its RTL: WORK, TOP, NETLIST, SYNTHESIS folder, LIBERTY, RTL, outputs to leave out
# The checker refuses a path through a symbolic link and inputs in its working folder, so the job runs in the
# real folder with its inputs one level below. Synthesis's inner stages serve as hints. Only exit 0 is a
# proof, since a real fault can also end as 2, no answer.
EQUIVALENCE_JOB_vpt_part := tools/eqcheck_part.yaml
equivalence_inputs = $(EQUIVALENCE_JOB_$(1)) tools/drop_outputs.py

define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(EQUIV_REFERENCE) --top $(2) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(7)) \
  --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(6)
$(PYTHON) tools/drop_outputs.py $(2) $(7) < $(3) > $(1)/in/netlist.v
cp -r $(4)/stages $(1)/in/stages
{ cat $(EQUIVALENCE_JOB_$(2)); echo "liberty_files:"; printf "  - '%s'\n" $(5); echo "threads: $(EQ_THREADS)"; } \
  > $(1)/job.yaml
cd -P $(1) && { $(EQUIV_CHECK) job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }; }
grep Verdict $(1)/eqcheck.log
endef

# The same job on another netlist, which the checker must refuse as unequal, with exit 1:
# WORK of the proved job, WORK, TOP, NETLIST, outputs to leave out
define equivalence_refused
rm -rf $(2) && cp -r $(1) $(2)
$(PYTHON) tools/drop_outputs.py $(3) $(5) < $(4) > $(2)/in/netlist.v
cd -P $(2) && { $(EQUIV_CHECK) job.yaml > eqcheck.log 2>&1; test $$? -eq 1 \
  || { echo "the checker did not refuse $(4)"; tail -5 eqcheck.log; exit 1; }; }
grep Verdict $(2)/eqcheck.log
endef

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
