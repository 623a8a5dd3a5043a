# ENGINEERING CHANGE ON THE ROUTED TOP
# The change of release 1.2 is made in the metal layers of release 1.1's
# routed top, with its spare cells. The base is built by the frozen flow and
# must equal the recorded one before the change starts. Every step reads the
# one before it, and nothing of the base is written.

ECO_TOP_DIR := build/hillock_srs_eco
ECO_BASE_RECORD := runs/release_1_1_base.sha256
ECO_SCRIPTS := flow/eco_functional.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl \
  flow/setup.tcl flow/closing.tcl flow/eco.mk $(PNR_HOOKS)

.PHONY: eco-base eco-layout eco-synth eco-chains
eco-base: $(ECO_TOP_DIR)/base.checked
eco-layout: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/chains.tsv
eco-synth: $(ECO_TOP_DIR)/synth.v

# BASE
# The rebuilt base against the record: a base that differs stops the change.
$(ECO_TOP_DIR)/base.checked: $(TOP_DIR)/final.def $(PARTITION_DIR)/final.def $(ECO_BASE_RECORD)
	@mkdir -p $(@D)
	@echo "change: base against $(ECO_BASE_RECORD)"
	@sha256sum --check --strict $(ECO_BASE_RECORD) > $(@D)/base_check.log 2>&1 \
	  || { cat $(@D)/base_check.log; echo "change: the base differs from release 1.1's"; exit 1; }
	@cp $(ECO_BASE_RECORD) $@

# SESSIONS
# $(1) script, $(2) settings
define eco_step
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	@echo "change hillock_srs: $(notdir $(1))"
	@LEVEL=hillock_srs BUILD_DIR=$(ECO_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=constraints/hillock_srs_func.sdc LAYOUT_HOOKS=$(PNR_HOOKS) PARTITION_DIR=$(PARTITION_DIR) $(2) \
	$(PNR) -no_init -exit $(1) > $(ECO_TOP_DIR)/logs/$(basename $(notdir $(1))).log 2>&1 \
	|| { tail -20 $(ECO_TOP_DIR)/logs/$(basename $(notdir $(1))).log; exit 1; }
endef

$(eval $(call content_stamp,$(ECO_TOP_DIR)/eco.stamp,\
  $(ECO_TOP_DIR)/base.checked $(TOP_DIR)/final.odb $(wildcard constraints/hillock_srs_*.sdc) $(ECO_SCRIPTS)))

# The patched netlist, the routes of the touched nets in a scratch session,
# their splice into the patched DEF, and the checks of the result.
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/eco.stamp
	$(call eco_step,flow/eco_functional.tcl,ECO_BASE=$(TOP_DIR)/final.odb)
	$(call eco_step,flow/eco_route.tcl)
	@$(PYTHON_EXE) flow/eco_splice.py $(ECO_TOP_DIR)/netlist.def $(ECO_TOP_DIR)/eco_routes.def \
	  $(ECO_TOP_DIR)/touched_nets.tsv $(ECO_TOP_DIR)/spliced.def $(ECO_TOP_DIR)/eco_wires.tsv
	$(call eco_step,flow/eco_finish.tcl)
	@QT_QPA_PLATFORM=offscreen LEVEL=hillock_srs BUILD_DIR=$(ECO_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	PARTITION_DIR=$(PARTITION_DIR) $(OPENROAD) -no_init -exit flow/picture_final.tcl \
	> $(ECO_TOP_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/picture_final.log; exit 1; }

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(PARTITION_DIR)/final.gds flow/gds.py
	@echo "change hillock_srs: GDS"
	@LEVEL=hillock_srs BUILD_DIR=$(ECO_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(PARTITION_DIR) \
	$(PYTHON_EXE) flow/gds.py > $(ECO_TOP_DIR)/logs/gds.log 2>&1 \
	|| { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }

# CHAINS
# The base's chains, traced on its placement as the base flow traces them,
# with the new flop counted in the chain that it joins.
$(ECO_TOP_DIR)/chains.tsv: $(ECO_TOP_DIR)/final.odb scripts/eco_chains.tcl scripts/chains.tcl
	$(call eco_step,scripts/eco_chains.tcl,ECO_BASE=$(TOP_DIR)/placed.odb)

# SYNTHESIS OF THE CHANGED RTL
# The reference for the equivalence of the patched netlist: the patched RTL
# synthesized as the base was.
ECO_RTL = $(ECO_SRC)/rtl/srs_pkg.sv $(filter-out $(ECO_SRC)/rtl/srs_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO_TOP_DIR)/synth.v: $(ECO_SRC)/design.json $(TOP_SDC) $(SYNTH_FILES)
	@mkdir -p $(@D)/synth
	@echo "synthesis: hillock_srs with the change"
	@$(SYNTH_RUN) -top hillock_srs -out $(@D)/synth -sdc constraints/hillock_srs_func.sdc \
	  -blackbox srs_partition -keep srs_clock_mux $(ECO_RTL) > $(@D)/synth.log 2>&1 \
	  || $(call show_tail,$(@D)/synth.log)
	@cp $(@D)/synth/synth.v $@

# TIMING TABLES
# Every endpoint of the new paths and of each net that gained a load, in
# each mode, with the flow's constraints and extraction.
.PHONY: eco-timing
eco-timing: $(ECO_TOP_DIR)/final.odb scripts/eco_timing.tcl
	@for mode in func shift bist; do \
	  LEVEL=hillock_srs BUILD_DIR=$(ECO_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode \
	  FLOW_SDC=constraints/hillock_srs_$$mode.sdc LAYOUT_HOOKS=$(PNR_HOOKS) PARTITION_DIR=$(PARTITION_DIR) \
	  $(PNR) -no_init -exit scripts/eco_timing.tcl > $(ECO_TOP_DIR)/logs/eco_timing_$$mode.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/eco_timing_$$mode.log; exit 1; }; \
	  tail -1 $(ECO_TOP_DIR)/logs/eco_timing_$$mode.log; \
	done

# PICTURES
# The touched nets and the spares over the changed top, for the record.
.PHONY: eco-pictures
eco-pictures: $(ECO_TOP_DIR)/final.def flow/picture_eco.tcl
	@QT_QPA_PLATFORM=offscreen LEVEL=hillock_srs BUILD_DIR=$(ECO_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	PARTITION_DIR=$(PARTITION_DIR) $(OPENROAD) -gui -no_init flow/picture_eco.tcl < /dev/null \
	> $(ECO_TOP_DIR)/logs/picture_eco.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/picture_eco.log; exit 1; }
