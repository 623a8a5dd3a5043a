# HAND-OFF VIEWS
# The views of both levels that the chip is built from, written from the
# signed-off routed databases into $(HANDOFF_DIR)/<level>/, with the
# parasitics and functional drop of the sign-off run of each level. Nothing
# here is committed.

# RELEASES
# Release 2.0 is written from both levels as make signoff signs them off, and
# compared file by file with the manifest of release 2.0's first hand-off,
# which had one functional timing model and one SDC a mode. Releases 1.0 to
# 1.2 are written from their own commits.
HANDOFF_DIR ?= build/handoff
HANDOFF_SCRATCH ?= build/h_handoff
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_SIGNOFF_TOP ?= build/so_top
HANDOFF_REFERENCE ?= runs/release_2_0_handoff.tsv
HANDOFF_PARTITION_DIR ?= $(PARTITION_DIR)
HANDOFF_SIGNOFF_PARTITION ?= build/so_partition

# The shift drop of each level comes from the own checks, which must have
# read the level's final database.
HANDOFF_OWN_CHECKS_srs_partition ?= $(CHECKS_DIR)
HANDOFF_OWN_CHECKS_hillock_srs ?= $(CHECKS_DIR)

HANDOFF_THREADS := 4
HANDOFF_LEVELS := srs_partition hillock_srs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift bist
HANDOFF_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

handoff_signoff = $(if $(filter hillock_srs,$(1)),$(HANDOFF_SIGNOFF_TOP),$(HANDOFF_SIGNOFF_PARTITION))
handoff_build = $(if $(filter hillock_srs,$(1)),$(HANDOFF_TOP_DIR),$(HANDOFF_PARTITION_DIR))
upper = $(shell echo $(1) | tr a-z A-Z)

# $(call handoff_session,LEVEL,SCRIPT,LOG NAME,SETTINGS): one layout session
# on the level's final database.
define handoff_session
	@mkdir -p $(HANDOFF_SCRATCH)/$(1)
	@LEVEL=$(1) BUILD_DIR=$(call handoff_build,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(HANDOFF_PARTITION_DIR) \
	THREADS=$(HANDOFF_THREADS) $(4) $(PNR) -no_init -exit $(2) > $(HANDOFF_SCRATCH)/$(1)/$(3).log 2>&1 \
	|| { tail -20 $(HANDOFF_SCRATCH)/$(1)/$(3).log; exit 1; }
endef

# VIEWS OF ONE LEVEL
# $(1) level. Each view is a target of its own, so that the hand-off can
# list the ones that could not be written.
define handoff_level
$(1)_OUT := $(HANDOFF_DIR)/$(1)
$(1)_SIGNOFF = $(call handoff_signoff,$(1))
$(1)_BUILD = $(call handoff_build,$(1))
$(1)_OWN_CHECKS = $$(HANDOFF_OWN_CHECKS_$(1))
$(1)_VIEWS := gds lef models netlists spef sdc ir chains spares

.PHONY: handoff-$(1)-source $$(addprefix handoff-$(1)-,$$($(1)_VIEWS))

# The sign-off run must have passed on these very files.
handoff-$(1)-source:
	@python3 scripts/handoff_source.py --run $$($(1)_SIGNOFF) --level $(1) $$($(1)_BUILD)/final.def \
	  $$($(1)_BUILD)/final.gds $$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$$(mode).sdc)

handoff-$(1)-gds:
	@mkdir -p $$($(1)_OUT)
	cp $$($(1)_BUILD)/final.gds $$($(1)_OUT)/$(1).gds

handoff-$(1)-lef:
	@mkdir -p $$($(1)_OUT)
	$$(call handoff_session,$(1),scripts/handoff_abstract.tcl,abstract,OUT=$$($(1)_OUT)/$(1).lef)
	@grep -h "^supply pin\|^closed layers" $(HANDOFF_SCRATCH)/$(1)/abstract.log

# A model of each mode at each corner.
handoff-$(1)-models: handoff-$(1)-source $$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SCRATCH)/$(1)/$(1)_$$(mode)_model.sdc)
	@mkdir -p $$($(1)_OUT)
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $$(MAKE) --no-print-directory handoff-model LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner || exit 1; \
	  done; \
	done

handoff-$(1)-netlists:
	@mkdir -p $$($(1)_OUT)
	$$(call handoff_session,$(1),scripts/handoff_netlist.tcl,netlist,OUT_DIR=$$($(1)_OUT))
	@cmp -s $$($(1)_OUT)/$(1).v $$($(1)_BUILD)/final.v \
	  && echo "$(1).v: the same as the flow's final netlist" \
	  || echo "$(1).v: differs from the flow's final netlist"

handoff-$(1)-spef: handoff-$(1)-source
	@mkdir -p $$($(1)_OUT)
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $$($(1)_SIGNOFF)/parasitics/$$$$(echo $$$$corner | tr a-z A-Z).spef $$($(1)_OUT)/$(1)_$$$$corner.spef \
	  || exit 1; \
	done

# One SDC for each mode and corner: each port budget counts from the register
# that the sign-off took at that corner, from the constraints it wrote.
handoff-$(1)-sdc: handoff-$(1)-source
	@mkdir -p $$($(1)_OUT)
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$$$(echo $$$$corner | tr a-z A-Z); \
	    python3 scripts/handoff_sdc.py constraints/$(1)_$$$$mode.sdc $$($(1)_OUT)/$(1)_$$$${mode}_$$$$corner.sdc \
	      --signed-off $$($(1)_SIGNOFF)/timing/$$$$mode/$$$$CORNER/effective.sdc \
	      --run $$(notdir $$($(1)_SIGNOFF)) --corner $$$$CORNER || exit 1; \
	  done; \
	done

# Both workloads: the functional drop of the sign-off run and the shift
# drop of the own checks, pictures and data.
handoff-$(1)-ir: handoff-$(1)-source $$($(1)_OWN_CHECKS)/$(1)/shift_ir/ir_VDD.csv
	@grep -q "^read $$($(1)_BUILD)/final.odb " $$($(1)_OWN_CHECKS)/$(1)/shift_ir/session.log \
	  || { echo "$(1) shift drop: the own checks in $$($(1)_OWN_CHECKS) did not read $$($(1)_BUILD)/final.odb"; exit 1; }
	@mkdir -p $$($(1)_OUT)/ir
	@for net in VDD VSS; do \
	  cp $$($(1)_SIGNOFF)/ir/$$$$net.voltage.csv $$($(1)_OUT)/ir/$(1)_func_$$$$net.csv && \
	  cp $$($(1)_OWN_CHECKS)/$(1)/shift_ir/ir_$$$$net.csv $$($(1)_OUT)/ir/$(1)_shift_$$$$net.csv || exit 1; \
	done
	@$$(call ir_map,$$($(1)_BUILD)/final.def,$$(HANDOFF_BLOCKS_$(1)),$$($(1)_OUT)/ir/$(1)_func_NET.csv,\
	  $$(HANDOFF_IR_LIMIT_$(1)),$$(HANDOFF_IR_PIXEL_$(1)),$(1) functional: drop of 0.70 V,\
	  sign-off run $$(notdir $$($(1)_SIGNOFF)),$(1)_func)
	@$$(call ir_map,$$($(1)_BUILD)/final.def,$$(HANDOFF_BLOCKS_$(1)),$$($(1)_OUT)/ir/$(1)_shift_NET.csv,\
	  $$(HANDOFF_IR_LIMIT_$(1)),$$(HANDOFF_IR_PIXEL_$(1)),$(1) scan shift: drop of 0.70 V,\
	  shift-ir on the routed $(1),$(1)_shift)

handoff-$(1)-ir: IR_MAP_DIR = $$($(1)_OUT)/ir

handoff-$(1)-chains:
	@mkdir -p $$($(1)_OUT)
	$$(call handoff_session,$(1),scripts/handoff_chains.tcl,chains,\
	  OUT_DIR=$$($(1)_OUT) PARTITION_CHAINS=$(HANDOFF_DIR)/srs_partition/scan_chains.tsv)
	@tail -1 $(HANDOFF_SCRATCH)/$(1)/chains.log

# Every spare cell with its place and cluster, for metal-only ECOs.
handoff-$(1)-spares:
	@mkdir -p $$($(1)_OUT)
	$$(call handoff_session,$(1),scripts/spare_list.tcl,spares,OUT=$$($(1)_OUT)/$(1)_spares.tsv)
	@tail -1 $(HANDOFF_SCRATCH)/$(1)/spares.log

$(HANDOFF_SCRATCH)/$(1)/$(1)_%_model.sdc: $$(wildcard constraints/$(1)_*.sdc) constraints/srs_grade.sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --no-driving-cells constraints/$(1)_$$*.sdc $$@
endef

# One timing model: make handoff-model LEVEL=hillock_srs MODE=shift CORNER=ss
.PHONY: handoff-model
handoff-model:
	$(call handoff_session,$(LEVEL),scripts/handoff_model.tcl,model_$(MODE)_$(CORNER),\
	  CORNER=$(call upper,$(CORNER)) MODEL_SDC=$(HANDOFF_SCRATCH)/$(LEVEL)/$(LEVEL)_$(MODE)_model.sdc \
	  OUT=$(HANDOFF_DIR)/$(LEVEL)/$(LEVEL)_$(MODE)_$(CORNER).lib $(call handoff_flat,$(call upper,$(CORNER))))
	@echo "$(LEVEL)_$(MODE)_$(CORNER).lib: written"

# Flat timing inputs at one corner: netlists and the sign-off's SPEF.
handoff_flat = PARTITION_NETLIST=$(HANDOFF_PARTITION_DIR)/final.v TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v \
  PARTITION_SPEF=$(HANDOFF_SIGNOFF_PARTITION)/parasitics/$(1).spef \
  TOP_SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(1).spef

HANDOFF_BLOCKS_srs_partition := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_BLOCKS_hillock_srs := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(HANDOFF_PARTITION_DIR)/srs_partition.lef
HANDOFF_IR_LIMIT_srs_partition := 0.3
HANDOFF_IR_LIMIT_hillock_srs := 2.1
HANDOFF_IR_PIXEL_srs_partition := 0.5
HANDOFF_IR_PIXEL_hillock_srs := 1.0

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top's chains go through the partition's, so the partition's come first.
handoff-hillock_srs-chains: handoff-srs_partition-chains

# The shift drop comes from the own checks; a checkout that has not run them
# runs them here, on the hand-off's databases.
$(HANDOFF_OWN_CHECKS_srs_partition)/srs_partition/shift_ir/ir_VDD.csv:
	$(MAKE) --no-print-directory shift-ir-partition CHECKS_DIR=$(HANDOFF_OWN_CHECKS_srs_partition) \
	  PARTITION_DIR=$(HANDOFF_PARTITION_DIR)
$(HANDOFF_OWN_CHECKS_hillock_srs)/hillock_srs/shift_ir/ir_VDD.csv:
	$(MAKE) --no-print-directory shift-ir-top CHECKS_DIR=$(HANDOFF_OWN_CHECKS_hillock_srs) \
	  PARTITION_DIR=$(HANDOFF_PARTITION_DIR) TOP_DIR=$(HANDOFF_TOP_DIR)

# SPARE LISTS
# The spare cells of each level from its final database, in
# build/<level>/spares.tsv.
.PHONY: spares spares-partition spares-top
spares: spares-partition spares-top
spares-partition: $(PARTITION_DIR)/spares.tsv
spares-top: $(TOP_DIR)/spares.tsv

build/%/spares.tsv: build/%/final.odb scripts/spare_list.tcl
	$(call layout_step,$*,scripts/spare_list.tcl)
	@tail -1 build/$*/logs/spare_list.log

# HAND-OFF
# Every view of both levels, even after one has failed; the manifest lists
# every file with its hash and the commit, and names the views that failed.
# With a reference manifest each file is marked unchanged, changed, new or
# missing against it.
# The folder is emptied first, so that no view of an earlier run stays.
HANDOFF_VIEW_TARGETS := $(foreach level,$(HANDOFF_LEVELS),\
  $(foreach view,$($(level)_VIEWS),handoff-$(level)-$(view)))
.PHONY: handoff handoff-check handoff-check-fail
handoff:
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) manifest.tsv)
	@start=$$(date +%s); failed=""; \
	for target in $(HANDOFF_VIEW_TARGETS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "hand-off view $${target#handoff-}: written, $$(( $$(date +%s) - begin )) s"; \
	  else \
	    failed="$$failed $${target#handoff-}"; echo "hand-off view $${target#handoff-}: FAILED"; \
	  fi; \
	done; \
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --failed "$$failed" \
	  $(if $(HANDOFF_REFERENCE),--reference $(HANDOFF_REFERENCE)) || failed="$$failed manifest"; \
	echo "hand-off: $$(( $$(date +%s) - start )) s, views not written:$${failed:- none}"; \
	test -z "$$failed"

# CHECKS
# Each prints one PASS or FAIL line with its figure and fails on FAIL.
# MODEL_CHECK_EXTRA_SDC is read after the constraints on the model's side
# only.
HANDOFF_CHECK_DIR ?= $(HANDOFF_SCRATCH)/checks
HANDOFF_MODEL_TOLERANCE_PS := 3.0
HANDOFF_CHECKS := handoff-model-check handoff-lef-check handoff-sdc-check
.PHONY: $(HANDOFF_CHECKS) handoff-model-check-bad handoff-lef-check-bad handoff-sdc-check-bad

handoff-check:
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "hand-off check $$check: FAILED"; \
	  fi; \
	done; \
	echo "hand-off checks: $$passed of $$((passed + failed)) targets passed"; \
	test $$failed -eq 0

HANDOFF_MODEL_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  handoff-model-check-$(level)-$(mode)))
.PHONY: $(HANDOFF_MODEL_CHECKS)
handoff-model-check: $(HANDOFF_MODEL_CHECKS)
handoff-lef-check: handoff-lef-check-hillock_srs handoff-lef-check-srs_partition
handoff-sdc-check: handoff-sdc-check-srs_partition handoff-sdc-check-hillock_srs

# The model of each level and mode at SS and FF against flat timing of the
# routed level under the same constraints, port by port.
define handoff_model_check
handoff-model-check-$(1)-$(2):
	$$(call layout_check,scripts/handoff_model_check.tcl,$$(HANDOFF_CHECK_DIR)/$(1)/model_$(2),model against flat timing,\
	  LEVEL=$(1) MODE=$(2) THREADS=$$(HANDOFF_THREADS) TOLERANCE_PS=$$(HANDOFF_MODEL_TOLERANCE_PS) \
	  MODEL_SDC=$$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_model.sdc MODEL_LIB=$$(HANDOFF_DIR)/$(1)/$(1)_$(2)_corner.lib \
	  EXTRA_MODEL_SDC=$$(MODEL_CHECK_EXTRA_SDC) $$(call handoff_flat,CORNER))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_model_check,$(level),$(mode)))))

# Every hand-off SDC of the level read alone, in a timer session without the
# sign-off's procedures or the flow's settings, against the constraints that
# the sign-off wrote for its mode and corner. HANDOFF_SDC replaces each SDC,
# and HANDOFF_SDC_SCOPE can narrow the modes and corners.
HANDOFF_SDC_JOBS := 4
handoff-sdc-check-%:
	@python3 scripts/handoff_sdc_check.py --level $* --handoff-dir $(HANDOFF_DIR)/$* \
	  --signoff $(call handoff_signoff,$*) --partition-dir $(HANDOFF_DIR)/srs_partition \
	  --out-dir $(HANDOFF_CHECK_DIR)/$*/sdc --platform-dir $(PLATFORM_DIR) --sta $(STA) \
	  --jobs $(HANDOFF_SDC_JOBS) $(if $(HANDOFF_SDC),--sdc $(HANDOFF_SDC)) $(HANDOFF_SDC_SCOPE)

# The abstract of each level against its GDS: outline, pin names, layers and
# shapes.
handoff-lef-check-%:
	@mkdir -p $(HANDOFF_CHECK_DIR)/$*
	@$(PYTHON_EXE) scripts/handoff_lef_check.py --lef $(or $(HANDOFF_LEF),$(HANDOFF_DIR)/$*/$*.lef) \
	  --gds $(HANDOFF_DIR)/$*/$*.gds --cell $* --layer-map $(HANDOFF_LAYER_MAP) \
	  --report $(HANDOFF_CHECK_DIR)/$*/lef_check.txt

# BAD INPUTS
# The model timed without the constraints' 5% derates, which it needs from
# the user, a partition abstract with one pin moved by half a micron, and an
# SDC that sources the sign-off's procedures.
handoff-model-check-bad:
	@$(MAKE) --no-print-directory handoff-model-check-hillock_srs-func HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/bad \
	  MODEL_CHECK_EXTRA_SDC=tests/cases/handoff_no_derates.sdc

# Two bad SDCs of the partition: its functional constraints with the port
# budget procedures still sourced, as the hand-off wrote them before it
# resolved the budgets, and the hand-off's SDC of SS checked as that of FF.
# The target fails, as the others do, when the check failed on both.
handoff-sdc-check-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	@python3 scripts/handoff_sdc.py --no-driving-cells constraints/srs_partition_func.sdc \
	  $(HANDOFF_CHECK_DIR)/bad/srs_partition_sourcing.sdc
	@caught=0; \
	$(MAKE) --no-print-directory handoff-sdc-check-srs_partition HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/bad \
	  HANDOFF_SDC=$(HANDOFF_CHECK_DIR)/bad/srs_partition_sourcing.sdc HANDOFF_SDC_SCOPE="--modes func --corners ss" \
	  || caught=$$((caught + 1)); \
	$(MAKE) --no-print-directory handoff-sdc-check-srs_partition HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/bad_corner \
	  HANDOFF_SDC=$(HANDOFF_DIR)/srs_partition/srs_partition_func_ss.sdc HANDOFF_SDC_SCOPE="--modes func --corners ff" \
	  || caught=$$((caught + 1)); \
	echo "hand-off SDC check on its bad inputs: $$caught of 2 failed"; \
	test $$caught -ne 2

handoff-lef-check-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	@awk '/^  PIN hsel$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 0.5; $$4 += 0.5; pin = 0} 1' \
	  $(HANDOFF_DIR)/hillock_srs/hillock_srs.lef > $(HANDOFF_CHECK_DIR)/bad/hillock_srs_moved_pin.lef
	@$(MAKE) --no-print-directory handoff-lef-check-hillock_srs HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/bad \
	  HANDOFF_LEF=$(HANDOFF_CHECK_DIR)/bad/hillock_srs_moved_pin.lef

# Passes when every check has failed on its bad input.
handoff-check-fail:
	@caught=0; missed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check-bad; then \
	    missed=$$((missed + 1)); echo "hand-off check $$check: PASSED on its bad input"; \
	  else \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "hand-off checks on bad inputs: $$caught of $$((caught + missed)) failed"; \
	test $$missed -eq 0
