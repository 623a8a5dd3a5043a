# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) -threads $(SYNTH_THREADS)
SYNTH_FILES := $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# PLACE AND ROUTE
# The layout scripts take OpenROAD's command line and set their own threads.
PNR := laypnr
OPENROAD := openroad
# The router's own commands and options, for the layout scripts.
PNR_HOOKS := tools/layout_hooks.tcl

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS,TIMESCALE)
SIM := poppy
SIM_OPTIONS := --threads 4 --build-threads 4 -nospecify
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale $(5) $(SIM_OPTIONS) $(4)
# The phase evidence's runs, many side by side, one thread each; the script
# fills in the fields in braces.
evidence_simulate = $(SIM) sim -f {files} --top {top} --seed {seed} --timescale {timescale} \
  --threads 1 --build-threads 1 -nospecify {plusargs}

# EQUIVALENCE
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 1800
EQUIV_PARTITION = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_THREADS) \
  EQCHECK_WALL_S=$(EQCHECK_WALL_S) tools/eqcheck/partition.sh
EQUIV_FILES := tools/eqcheck/partition.sh
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# PRESENCE
# The team's four programs and the layout picture's, checked before CI runs.
TEAM_PROGRAMS := $(SYNTH) $(PNR) $(OPENROAD) $(SIM) $(EQCHECK)
.PHONY: tools-present
tools-present:
	@for program in $(TEAM_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "ci: $$program is not installed" >&2; exit 1; }; \
	done
