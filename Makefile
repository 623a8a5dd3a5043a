SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

PARTITION_DIR := build/srs_partition
TOP_DIR := build/hillock_srs
MODEL_DIR := build/model
BENCH_DIR := build/bench
SIM_DIR := build/sim

SIGNOFF := signoff
SIGNOFF_JOBS := 4
SIGNOFF_TOP := signoff/hillock_srs.toml
SIGNOFF_PARTITION := signoff/srs_partition.toml
DESIGN_JSON := design.json
SDC_HELPER := /opt/signoff/sdc.tcl

# The package goes first; both levels read every RTL file.
RTL := rtl/srs_pkg.sv $(filter-out rtl/srs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard macros/*.v))

.PHONY: signoff signoff-partition signoff-top
.PHONY: synth synth-partition synth-top equiv-partition equiv-partition-placed \
  early-partition early-top model bench mutants coverage sim doc-picture ci clean FORCE
FORCE:

# INPUT HASHES
# $(1) hash file, $(2) input files, $(3) words that count as well (commands,
# options, versions). The file is rewritten only when its content changes, so
# whatever depends on it is redone on a change of content, not of date.
define input_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) < /dev/null > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) log; prints its tail when the command before has failed
show_tail = { tail -30 $(1); exit 1; }

# SYNTHESIS
synth: synth-partition synth-top
synth-partition: $(PARTITION_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

PARTITION_SDC := constraints/srs_partition_func.sdc constraints/srs_partition_common.sdc constraints/srs_grade.sdc
TOP_SDC := constraints/hillock_srs_func.sdc constraints/hillock_srs_common.sdc constraints/srs_grade.sdc

$(eval $(call input_hash,$(PARTITION_DIR)/synth.hash,\
  $(RTL) $(PARTITION_SDC) $(SDC_HELPER) $(SYNTH_FILES),$(SYNTH_RUN) $(SYNTH_VERSION)))
$(eval $(call input_hash,$(TOP_DIR)/synth.hash,\
  $(RTL) $(TOP_SDC) $(SDC_HELPER) $(SYNTH_FILES),$(SYNTH_RUN) $(SYNTH_VERSION)))

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.hash
	@echo "synthesis: srs_partition"
	@$(SYNTH_RUN) -top srs_partition -out $(@D) -sdc constraints/srs_partition_func.sdc \
	  $(RTL) > $(@D)/synth.log 2>&1 || $(call show_tail,$(@D)/synth.log)
	@cat $(@D)/synth_area.txt

# The partitions are hardened apart and stay black boxes at the top.
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	@echo "synthesis: hillock_srs"
	@$(SYNTH_RUN) -top hillock_srs -out $(@D) -sdc constraints/hillock_srs_func.sdc \
	  -blackbox srs_partition -keep srs_clock_mux $(RTL) > $(@D)/synth.log 2>&1 \
	  || $(call show_tail,$(@D)/synth.log)
	@cat $(@D)/synth_area.txt

# EQUIVALENCE
equiv-partition: $(PARTITION_DIR)/equiv_synth/passed
equiv-partition-placed: $(PARTITION_DIR)/equiv_placed/passed

$(eval $(call input_hash,$(PARTITION_DIR)/equiv_synth.hash,\
  $(RTL) $(PARTITION_DIR)/synth.v $(EQUIV_FILES),$(EQUIV_PARTITION) $(EQUIV_VERSION) $(SYNTH_VERSION)))
$(eval $(call input_hash,$(PARTITION_DIR)/equiv_placed.hash,\
  $(RTL) $(PARTITION_DIR)/placed.v $(EQUIV_FILES),$(EQUIV_PARTITION) $(EQUIV_VERSION) $(SYNTH_VERSION)))

$(PARTITION_DIR)/equiv_synth/passed: $(PARTITION_DIR)/equiv_synth.hash $(PARTITION_DIR)/synth.v
	@echo "equivalence: srs_partition synthesis against the RTL"
	@$(EQUIV_PARTITION) $(PARTITION_DIR)/synth.v $(@D)
	@touch $@

$(PARTITION_DIR)/equiv_placed/passed: $(PARTITION_DIR)/equiv_placed.hash $(PARTITION_DIR)/placed.v
	@echo "equivalence: srs_partition placement against the RTL"
	@$(EQUIV_PARTITION) $(PARTITION_DIR)/placed.v $(@D)
	@touch $@

# The placed netlist comes with the placed database.
$(PARTITION_DIR)/placed.v: $(PARTITION_DIR)/placed.odb

# EARLY SIGN-OFF
# Constraints, exceptions and taps of each level in every mode and corner,
# with ideal clocks. The synthesized netlist by default; a placed DEF also
# shows the stitched chains and the taps.
early-partition: $(PARTITION_DIR)/early.log
early-top: $(TOP_DIR)/early.log
EARLY_PARTITION ?= $(PARTITION_DIR)/placed.def
EARLY_TOP ?= $(TOP_DIR)/placed.def

# The placement stage writes the DEF beside its database.
$(PARTITION_DIR)/placed.def: $(PARTITION_DIR)/placed.odb
	@test -f $@
$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.odb
	@test -f $@

$(eval $(call input_hash,$(PARTITION_DIR)/early.hash,\
  $(EARLY_PARTITION) $(wildcard constraints/srs_partition_*.sdc) constraints/srs_grade.sdc $(wildcard signoff/srs_partition*.toml),))
$(eval $(call input_hash,$(TOP_DIR)/early.hash,\
  $(EARLY_TOP) $(wildcard constraints/hillock_srs_*.sdc) constraints/srs_grade.sdc $(wildcard signoff/hillock_srs*.toml),))

$(PARTITION_DIR)/early.log: $(PARTITION_DIR)/early.hash
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_PARTITION) --early $(EARLY_PARTITION) 2>&1 | tee $@.new
	@mv $@.new $@

$(TOP_DIR)/early.log: $(TOP_DIR)/early.hash
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP) --early $(EARLY_TOP) 2>&1 | tee $@.new
	@mv $@.new $@

# MODELS AND BENCH
model: $(MODEL_DIR)/run_models.log
bench: $(BENCH_DIR)/bench.log

$(eval $(call input_hash,$(MODEL_DIR)/inputs.hash,model/run_models.sh $(sort $(wildcard model/*.m)),))
$(eval $(call input_hash,$(BENCH_DIR)/inputs.hash,\
  $(RTL) $(MACRO_MODELS) $(sort $(wildcard tb/*.sv model/*.sv design.json designs/* signoff/*.toml)),))

$(MODEL_DIR)/run_models.log: $(MODEL_DIR)/inputs.hash
	bash model/run_models.sh 2>&1 | tee $@.new
	@mv $@.new $@

$(BENCH_DIR)/bench.log: $(BENCH_DIR)/inputs.hash
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP) --only lock,design,bench --out build/so_bench 2>&1 | tee $@.new
	@mv $@.new $@

# Mutants of the RTL against the bench, and coverage, each in a folder of
# its own.
mutants: $(BENCH_DIR)/mutants.log
coverage: $(BENCH_DIR)/coverage.log

$(BENCH_DIR)/coverage.log: $(BENCH_DIR)/inputs.hash
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP) --only coverage --out build/so_coverage 2>&1 | tee $@.new
	@mv $@.new $@

$(BENCH_DIR)/mutants.log: $(BENCH_DIR)/inputs.hash
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP) --only mutants --out build/so_mutants 2>&1 | tee $@.new
	@mv $@.new $@

# One run of the bench in the simulator: make sim TEST=order SEED=3
TEST ?= workload
SEED ?= 1
bench_field = $(shell python3 -c 'import json; import sys; print(json.load(open(sys.argv[1]))["bench"].get(sys.argv[2]) or "")' $(DESIGN_JSON) $(1))
sim: $(SIM_DIR)/$(TEST)_$(SEED).log

$(eval $(call input_hash,$(SIM_DIR)/inputs.hash,\
  $(RTL) $(MACRO_MODELS) $(sort $(wildcard tb/*.sv model/*.sv)) $(DESIGN_JSON),$(SIM) $(SIM_OPTIONS)))

# The design's files and the bench's, the macros' models and the kit's
# model of the clock gate.
$(SIM_DIR)/files.f: $(SIM_DIR)/inputs.hash
	python3 -c 'import json; import sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(DESIGN_JSON) > $@
	printf '%s\n' $(MACRO_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@

$(SIM_DIR)/$(TEST)_$(SEED).log: $(SIM_DIR)/files.f
	$(call simulate,$<,$(call bench_field,top),$(SEED),+test=$(TEST),$(or $(call bench_field,timescale),1ns/1ps)) 2>&1 | tee $@.new
	@mv $@.new $@

# LAYOUT
# flow/flow.mk holds the layout stages of both levels, from the floorplan to
# the GDS. Its rules take the netlists above and the functional SDC of each
# level.
LAYOUT_TARGETS := floorplan-partition place-partition cts-partition route-partition \
  finish-partition gds-partition views-partition abstract-partition floorplan-top place-top \
  cts-top route-top finish-top gds-top
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
CI_TARGETS += place-partition equiv-partition-placed place-top
else
.PHONY: $(LAYOUT_TARGETS)
$(LAYOUT_TARGETS):
	@echo "$@: flow/flow.mk is missing, so there is no layout flow to run" >&2
	@exit 1
endif

# The README's picture, scaled down from the top's layout picture, and the
# routed pictures of both levels.
README_PICTURE_SOURCE ?= $(TOP_DIR)/placed.png
doc-picture: $(README_PICTURE_SOURCE)
	convert $< -resize 640x doc/images/hillock_srs.png

doc-routed-pictures: $(PARTITION_DIR)/final.png $(TOP_DIR)/final.png
	convert $(PARTITION_DIR)/final.png -resize 640x doc/images/srs_partition_routed.png
	convert $(TOP_DIR)/final.png -resize 800x doc/images/hillock_srs_routed.png

# OWN CHECKS
# Flat timing, shift-mode drop, cell shares, scan shift, four-state and
# netlist BIST simulations: what the sign-off command does not judge.
include scripts/checks.mk

# PHASE EVIDENCE
# Every run of the bench in the design description, at both core periods, at
# start phases of hclk from 0 to half a core period and at several seeds, on
# the RTL, the synthesized and the final netlists in the simulator. Each run
# must pass, must apply the period and the phase asked, to the ps, and must
# print the same bench lines on every design. The credit-stall fault must
# make its run fail at both periods. Outside the sign-off and CI; the
# netlists are taken as they are, never made here. EVIDENCE_PERIODS,
# EVIDENCE_PHASES and EVIDENCE_SEEDS narrow the matrix; EVIDENCE_TOP_DIR and
# EVIDENCE_PARTITION_DIR take the netlists of another build. The results, the
# summary and the logs go to EVIDENCE_DIR.
EVIDENCE_DIR ?= build/evidence
EVIDENCE_PERIODS ?= 1.000 1.111
EVIDENCE_PHASES ?= 0.000 0.005 0.347 0.500
EVIDENCE_SEEDS ?= 1 2 3 4 5
EVIDENCE_TOP_DIR ?= $(TOP_DIR)
EVIDENCE_PARTITION_DIR ?= $(PARTITION_DIR)
# The simulator keeps about two threads busy for each job of one thread.
EVIDENCE_JOBS ?= 7
EVIDENCE_RUN_LIMIT_S := 600
EVIDENCE_FAULT := tests/faults/credit_stall_clear_wins.patch
EVIDENCE_FAULT_RUN := +test=long,credit_stall
EVIDENCE_FAULT_PERIODS := 1.111 1.000
evidence_run = $(PYTHON) scripts/phase_evidence.py --design-json $(DESIGN_JSON) \
  --rtl-list $(SIM_DIR)/files.f --rtl-dir rtl --cell-models $(CELL_MODELS) \
  $(foreach model,$(MACRO_MODELS),--macro-model $(model)) \
  $(foreach package,$(filter %_pkg.sv,$(RTL)),--package $(package)) \
  --simulate '$(evidence_simulate)' --jobs $(EVIDENCE_JOBS) --run-limit-s $(EVIDENCE_RUN_LIMIT_S)
evidence_netlists = --netlist synth=$(EVIDENCE_TOP_DIR)/synth.v,$(EVIDENCE_PARTITION_DIR)/synth.v \
  --netlist final=$(EVIDENCE_TOP_DIR)/final.v,$(EVIDENCE_PARTITION_DIR)/final.v

.PHONY: phase-evidence phase-evidence-bad simulator-compare
phase-evidence: $(SIM_DIR)/files.f $(CELL_MODELS)
	@$(evidence_run) --periods '$(EVIDENCE_PERIODS)' --phases '$(EVIDENCE_PHASES)' \
	  --seeds '$(EVIDENCE_SEEDS)' $(evidence_netlists) \
	  --fault $(EVIDENCE_FAULT) --fault-run '$(EVIDENCE_FAULT_RUN)' \
	  --fault-periods '$(EVIDENCE_FAULT_PERIODS)' --out $(EVIDENCE_DIR)

# Bad input: on one point of the matrix, the bench of the synthesized netlist
# gets each asked phase 1 ps late. Its applied lines and its comparison with
# the RTL must fail, so this target fails.
phase-evidence-bad: $(SIM_DIR)/files.f $(CELL_MODELS)
	@$(evidence_run) --periods 1.000 --phases 0.347 --seeds 1 $(evidence_netlists) \
	  --skew-phase-ps 1 --skew-design synth --out $(EVIDENCE_DIR)_bad

# The same matrix on the RTL in the simulator and in Verilator, the sign-off's
# simulator, compared line for line (runs record Testbench phases).
COMPARE_DIR ?= build/simulator_compare
EVIDENCE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --build-jobs 1
simulator-compare: $(SIM_DIR)/files.f $(CELL_MODELS)
	@$(evidence_run) --periods '$(EVIDENCE_PERIODS)' --phases '$(EVIDENCE_PHASES)' \
	  --seeds '$(EVIDENCE_SEEDS)' --verilator '$(EVIDENCE_VERILATOR)' --out $(COMPARE_DIR)

# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off run of each, and the
# project's own checks. The top's run and the own checks go side by side
# once both levels are finished; every part runs even after one has failed.
# SIGNOFF_FLAGS passes --release or --record to both sign-off runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-partition signoff-top
signoff:
	@passed=0; failed=0; \
	count() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); echo "sign-off step $$2: passed"; \
	  else failed=$$((failed + 1)); echo "sign-off step $$2: FAILED"; fi; }; \
	status=0; $(MAKE) --no-print-directory signoff-partition || status=$$?; count $$status signoff-partition; \
	status=0; $(MAKE) --no-print-directory gds-top power-sources || status=$$?; count $$status layout-top; \
	mkdir -p build; \
	( $(MAKE) --no-print-directory own-checks > build/own_checks.log 2>&1; \
	  echo $$? > build/own_checks.status ) & \
	status=0; $(MAKE) --no-print-directory signoff-top || status=$$?; count $$status signoff-top; \
	wait; grep -v 'warning: \(overriding\|ignoring old\) recipe' build/own_checks.log; \
	count $$(cat build/own_checks.status) own-checks; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-partition: gds-partition views-partition
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_PARTITION) --out build/so_partition $(SIGNOFF_FLAGS)

signoff-top: gds-top power-sources
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP) --out build/so_top $(SIGNOFF_FLAGS)

# HAND-OFF
# The views of both levels for the chip, and their checks.
include flow/handoff.mk

# CI
# flow/flow.mk may add its own checks to CI_TARGETS.
CI_TARGETS += bench mutants coverage synth-partition synth-top equiv-partition early-partition early-top

# Every step runs even after one has failed, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory VIEW_SOURCE=placed $$target; then \
	    passed=$$((passed + 1)); echo "ci step $$target: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci step $$target: FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(PARTITION_DIR) $(TOP_DIR) $(MODEL_DIR) $(BENCH_DIR) $(SIM_DIR) build/signoff
