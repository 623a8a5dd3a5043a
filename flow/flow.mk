# LAYOUT STAGES
# Each stage runs its scripts in order, one session each, and every script
# leaves a checkpoint (.odb and .def) in build/<level>/. A stage is redone only
# when the content of one of its inputs changes: its stamp holds their hashes
# and is rewritten only when they differ.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PARTITION_DIR := build/srs_partition
TOP_DIR := build/hillock_srs

.PHONY: floorplan-partition place-partition cts-partition route-partition finish-partition \
  gds-partition views-partition abstract-partition floorplan-top place-top cts-top route-top \
  finish-top gds-top flow-force
flow-force:

floorplan-partition: $(PARTITION_DIR)/scan_swap.odb
place-partition: $(PARTITION_DIR)/placed.odb
cts-partition: $(PARTITION_DIR)/repaired.odb
route-partition: $(PARTITION_DIR)/routed.odb
finish-partition: $(PARTITION_DIR)/final.odb
gds-partition: $(PARTITION_DIR)/final.gds
views-partition abstract-partition: $(PARTITION_DIR)/srs_partition.lef
floorplan-top: $(TOP_DIR)/scan_swap.odb
place-top: $(TOP_DIR)/placed.odb
cts-top: $(TOP_DIR)/repaired_shift.odb
route-top: $(TOP_DIR)/routed.odb
finish-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

# STAMPS
# $(1) stamp, $(2) input files; the router's version counts as well.
define content_stamp
$(1): $(2) flow-force
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) < /dev/null > $$@.new
	@echo '$(PNR) $(PNR_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SESSIONS
# $(1) level, $(2) script, $(3) settings, $(4) suffix of the log; the run time
# of each session goes to the level's reports.
define layout_step
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "layout $(1): $(notdir $(2))"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=constraints/$(1)_func.sdc SYNTH_NETLIST=build/$(1)/synth.v LAYOUT_HOOKS=$(PNR_HOOKS) \
	PARTITION_DIR=$(PARTITION_DIR) $(3) \
	$(PNR) -no_init -exit $(2) > build/$(1)/logs/$(basename $(notdir $(2)))$(4).log 2>&1 \
	|| { tail -20 build/$(1)/logs/$(basename $(notdir $(2)))$(4).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > build/$(1)/reports/time_$(basename $(notdir $(2)))$(4).txt
endef

define picture_step
	@echo "layout $(1): picture"
	@LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(PARTITION_DIR) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	> build/$(1)/logs/picture.log 2>&1 || { tail -20 build/$(1)/logs/picture.log; exit 1; }
endef

FLOW_COMMON := flow/flow.mk flow/setup.tcl constraints/srs_grade.sdc $(PNR_HOOKS)
FLOORPLAN_SCRIPTS = flow/floorplan_$(1).tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/detail_place.tcl flow/picture.tcl \
  flow/ir_estimate.tcl scripts/chains.tcl
CTS_SCRIPTS := flow/cts.tcl flow/repair_timing.tcl flow/closing.tcl
TOP_CTS_SCRIPTS := flow/top_cts.tcl flow/repair_timing.tcl flow/repair_shift.tcl flow/closing.tcl
ROUTE_SCRIPTS := flow/global_route.tcl flow/detail_route.tcl flow/closing.tcl
FINISH_SCRIPTS := flow/finish.tcl flow/picture_final.tcl flow/closing.tcl
ABSTRACT_SCRIPTS := flow/abstract.tcl flow/timing_model.tcl

# The top reads the partition's views from the routed database. For an early
# start of the top, make VIEW_SOURCE=placed writes them from the placement.
VIEW_SOURCE ?= final
VIEW_INPUTS_final := $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.spef
VIEW_INPUTS_placed := $(PARTITION_DIR)/placed.odb

# PARTITION
$(eval $(call content_stamp,$(PARTITION_DIR)/floorplan.stamp,\
  $(PARTITION_DIR)/synth.v $(wildcard constraints/srs_partition_*.sdc) $(FLOW_COMMON) \
  $(call FLOORPLAN_SCRIPTS,partition)))
$(eval $(call content_stamp,$(PARTITION_DIR)/place.stamp,\
  $(PARTITION_DIR)/scan_swap.odb $(wildcard constraints/srs_partition_*.sdc) $(FLOW_COMMON) \
  $(PLACE_SCRIPTS)))
$(eval $(call content_stamp,$(PARTITION_DIR)/cts.stamp,\
  $(PARTITION_DIR)/placed.odb $(wildcard constraints/srs_partition_*.sdc) $(FLOW_COMMON) \
  $(CTS_SCRIPTS)))
$(eval $(call content_stamp,$(PARTITION_DIR)/route.stamp,\
  $(PARTITION_DIR)/repaired.odb $(wildcard constraints/srs_partition_*.sdc) $(FLOW_COMMON) \
  $(ROUTE_SCRIPTS) flow/eco_hold.tcl))
$(eval $(call content_stamp,$(PARTITION_DIR)/finish.stamp,\
  $(PARTITION_DIR)/eco.odb $(wildcard constraints/srs_partition_*.sdc) $(FLOW_COMMON) \
  $(FINISH_SCRIPTS)))
$(eval $(call content_stamp,$(PARTITION_DIR)/gds.stamp,\
  $(PARTITION_DIR)/final.def flow/gds.py flow/flow.mk))
$(eval $(call content_stamp,$(PARTITION_DIR)/abstract.stamp,\
  $(VIEW_INPUTS_$(VIEW_SOURCE)) $(wildcard constraints/srs_partition_*.sdc) $(FLOW_COMMON) \
  $(ABSTRACT_SCRIPTS)))

$(PARTITION_DIR)/scan_swap.odb: $(PARTITION_DIR)/floorplan.stamp
	$(call layout_step,srs_partition,flow/floorplan_partition.tcl)
	$(call layout_step,srs_partition,flow/pdn.tcl)
	$(call layout_step,srs_partition,flow/scan_swap.tcl)

$(PARTITION_DIR)/placed.odb: $(PARTITION_DIR)/place.stamp
	$(call layout_step,srs_partition,flow/place.tcl)
	$(call layout_step,srs_partition,flow/scan_stitch.tcl)
	$(call layout_step,srs_partition,flow/spares.tcl)
	$(call layout_step,srs_partition,flow/detail_place.tcl)
	$(call layout_step,srs_partition,scripts/chains.tcl)
	$(call layout_step,srs_partition,flow/ir_estimate.tcl,CORNER=TT)
	$(call picture_step,srs_partition)

# The tree and the repair behind it, then the routes, then antennas, fill
# and the final database, DEF, netlist and parasitics.
$(PARTITION_DIR)/repaired.odb: $(PARTITION_DIR)/cts.stamp
	$(call layout_step,srs_partition,flow/cts.tcl)
	$(call layout_step,srs_partition,flow/repair_timing.tcl)

# The hold ECO on the routes runs once, in the functional mode, whose
# constraints time the scan inputs as well.
ECO_PARTITION := FLOW_SDC=constraints/srs_partition_func.sdc ECO_FROM=routed ECO_TO=eco

$(PARTITION_DIR)/routed.odb: $(PARTITION_DIR)/route.stamp
	$(call layout_step,srs_partition,flow/global_route.tcl)
	$(call layout_step,srs_partition,flow/detail_route.tcl)
	$(call layout_step,srs_partition,flow/eco_hold.tcl,$(ECO_PARTITION))

$(PARTITION_DIR)/eco.odb: $(PARTITION_DIR)/routed.odb

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/finish.stamp
	$(call layout_step,srs_partition,flow/finish.tcl)
	@echo "layout srs_partition: routed picture"
	@LEVEL=srs_partition BUILD_DIR=$(PARTITION_DIR) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit flow/picture_final.tcl > $(PARTITION_DIR)/logs/picture_final.log 2>&1 \
	|| { tail -20 $(PARTITION_DIR)/logs/picture_final.log; exit 1; }

$(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.spef: $(PARTITION_DIR)/final.odb

# The GDS is merged by the layout viewer's Python module from the final DEF
# and the kit's cell layouts.
PYTHON_EXE ?= python3
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/gds.stamp
	@echo "layout srs_partition: GDS"
	@LEVEL=srs_partition BUILD_DIR=$(PARTITION_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PYTHON_EXE) flow/gds.py > $(PARTITION_DIR)/logs/gds.log 2>&1 \
	|| { tail -20 $(PARTITION_DIR)/logs/gds.log; exit 1; }

# The timing views are written one corner a session.
$(PARTITION_DIR)/srs_partition.lef: $(PARTITION_DIR)/abstract.stamp
	$(call layout_step,srs_partition,flow/timing_model.tcl,CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE),_ss)
	$(call layout_step,srs_partition,flow/timing_model.tcl,CORNER=TT VIEW_SOURCE=$(VIEW_SOURCE),_tt)
	$(call layout_step,srs_partition,flow/timing_model.tcl,CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE),_ff)
	$(call layout_step,srs_partition,flow/abstract.tcl,VIEW_SOURCE=$(VIEW_SOURCE))
	@cat $(addprefix $(PARTITION_DIR)/reports/clock_insertion_,ss.rpt tt.rpt ff.rpt) \
	  > $(PARTITION_DIR)/reports/clock_insertion.rpt
	@cat $(PARTITION_DIR)/reports/clock_insertion.rpt

# TOP
$(eval $(call content_stamp,$(TOP_DIR)/floorplan.stamp,\
  $(TOP_DIR)/synth.v $(wildcard constraints/hillock_srs_*.sdc) $(FLOW_COMMON) \
  $(call FLOORPLAN_SCRIPTS,top) \
  $(PARTITION_DIR)/srs_partition.lef $(PARTITION_DIR)/srs_partition_ss.lib))
$(eval $(call content_stamp,$(TOP_DIR)/place.stamp,\
  $(TOP_DIR)/scan_swap.odb $(wildcard constraints/hillock_srs_*.sdc) $(FLOW_COMMON) \
  $(PLACE_SCRIPTS) $(PARTITION_DIR)/srs_partition.lef $(PARTITION_DIR)/srs_partition_ss.lib \
  $(PARTITION_DIR)/chains.tsv $(PARTITION_DIR)/reports/power_w.txt))

$(PARTITION_DIR)/chains.tsv $(PARTITION_DIR)/reports/power_w.txt: $(PARTITION_DIR)/placed.odb

$(PARTITION_DIR)/srs_partition_ss.lib: $(PARTITION_DIR)/srs_partition.lef

$(TOP_DIR)/scan_swap.odb: $(TOP_DIR)/floorplan.stamp
	$(call layout_step,hillock_srs,flow/floorplan_top.tcl)
	$(call layout_step,hillock_srs,flow/pdn.tcl)
	$(call layout_step,hillock_srs,flow/scan_swap.tcl)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	$(call layout_step,hillock_srs,flow/place.tcl)
	$(call layout_step,hillock_srs,flow/scan_stitch.tcl)
	$(call layout_step,hillock_srs,flow/spares.tcl)
	$(call layout_step,hillock_srs,flow/detail_place.tcl)
	$(call layout_step,hillock_srs,scripts/chains.tcl)
	$(call layout_step,hillock_srs,flow/ir_estimate.tcl,CORNER=TT)
	$(call picture_step,hillock_srs)

# The tree, with the partitions' and banks' clock pins tapped ahead of it,
# then repair in the functional mode and hold repair in shift.
$(eval $(call content_stamp,$(TOP_DIR)/cts.stamp,\
  $(TOP_DIR)/placed.odb $(wildcard constraints/hillock_srs_*.sdc) $(FLOW_COMMON) \
  $(TOP_CTS_SCRIPTS) $(PARTITION_DIR)/reports/clock_insertion.rpt))
$(eval $(call content_stamp,$(TOP_DIR)/route.stamp,\
  $(TOP_DIR)/repaired_shift.odb $(wildcard constraints/hillock_srs_*.sdc) $(FLOW_COMMON) \
  $(ROUTE_SCRIPTS) flow/eco_hold.tcl flow/eco_setup.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/finish.stamp,\
  $(TOP_DIR)/eco_setup.odb $(wildcard constraints/hillock_srs_*.sdc) $(FLOW_COMMON) \
  $(FINISH_SCRIPTS)))
$(eval $(call content_stamp,$(TOP_DIR)/gds.stamp,\
  $(TOP_DIR)/final.def $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/srs_partition.lef flow/gds.py flow/flow.mk))

$(PARTITION_DIR)/reports/clock_insertion.rpt: $(PARTITION_DIR)/srs_partition.lef

$(TOP_DIR)/repaired_shift.odb: $(TOP_DIR)/cts.stamp
	$(call layout_step,hillock_srs,flow/top_cts.tcl)
	$(call layout_step,hillock_srs,flow/repair_timing.tcl)
	$(call layout_step,hillock_srs,flow/repair_shift.tcl,FLOW_SDC=constraints/hillock_srs_shift.sdc)

# The hold ECO runs once for each mode that it repairs, on the database that
# the run before left, and the setup ECO of the east inputs follows.
ECO_FUNC := FLOW_SDC=constraints/hillock_srs_func.sdc ECO_FROM=routed ECO_TO=eco_func
ECO_SHIFT := FLOW_SDC=constraints/hillock_srs_shift.sdc ECO_FROM=eco_func ECO_TO=eco

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call layout_step,hillock_srs,flow/global_route.tcl)
	$(call layout_step,hillock_srs,flow/detail_route.tcl)
	$(call layout_step,hillock_srs,flow/eco_hold.tcl,$(ECO_FUNC),_func)
	$(call layout_step,hillock_srs,flow/eco_hold.tcl,$(ECO_SHIFT),_shift)
	$(call layout_step,hillock_srs,flow/eco_setup.tcl,ECO_FROM=eco ECO_TO=eco_setup)

$(TOP_DIR)/final.odb: $(TOP_DIR)/finish.stamp
	$(call layout_step,hillock_srs,flow/finish.tcl)
	@echo "layout hillock_srs: routed picture"
	@LEVEL=hillock_srs BUILD_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(PARTITION_DIR) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture_final.tcl \
	> $(TOP_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture_final.log; exit 1; }

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
$(TOP_DIR)/eco.odb $(TOP_DIR)/eco_setup.odb: $(TOP_DIR)/routed.odb

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	@echo "layout hillock_srs: GDS"
	@LEVEL=hillock_srs BUILD_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(PARTITION_DIR) \
	$(PYTHON_EXE) flow/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	|| { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# The bumps' feed points on the top's M8 and M9 straps, for the sign-off's
# drop analysis.
# It is a step of its own, not a rule for the file, since the bench's
# inputs take in every sign-off configuration.
.PHONY: power-sources
power-sources: $(TOP_DIR)/final.odb scripts/power_sources.py
	$(PYTHON_EXE) scripts/power_sources.py $(TOP_DIR)/final.def signoff/hillock_srs.power.toml.new \
	  VDD=$(TOP_DIR)/reports/bumps_VDD.csv VSS=$(TOP_DIR)/reports/bumps_VSS.csv
	@cd signoff && if cmp -s hillock_srs.power.toml.new hillock_srs.power.toml; then \
	  rm hillock_srs.power.toml.new; else mv hillock_srs.power.toml.new hillock_srs.power.toml; fi

# CELL GROWTH
# Cells and area of each kind at every checkpoint of a level, in stage
# order, from synthesis to the final database: build/<level>/reports/cell_growth.tsv.
GROWTH_STAGES_srs_partition := synth floorplan pdn scan_swap global_place scan_stitch spares placed cts \
  repaired global_route routed eco final
GROWTH_STAGES_hillock_srs := synth floorplan pdn scan_swap global_place scan_stitch spares placed cts \
  repaired repaired_shift global_route routed eco_func eco final

define growth_table
	@rm -f build/$(1)/reports/cell_growth.tsv.new
	@for stage in $(GROWTH_STAGES_$(1)); do \
	  LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DIR=$(PARTITION_DIR) \
	  STAGE=$$stage TABLE=build/$(1)/reports/cell_growth.tsv.new \
	  $(PNR) -no_init -exit scripts/cell_growth.tcl > build/$(1)/logs/cell_growth_$$stage.log 2>&1 \
	  || { tail -5 build/$(1)/logs/cell_growth_$$stage.log; exit 1; }; \
	  tail -1 build/$(1)/logs/cell_growth_$$stage.log; \
	done
	@mv build/$(1)/reports/cell_growth.tsv.new build/$(1)/reports/cell_growth.tsv
	@awk -F'\t' '{ if (!($$2 in seen)) { seen[$$2] = 1; order[++n] = $$2 } \
	  if (!($$3 in known)) { known[$$3] = 1; kinds[++k] = $$3 } count[$$2, $$3] = $$4 } \
	  END { printf "%-15s", "stage"; for (j = 1; j <= k; j++) printf " %9.9s", kinds[j]; print ""; \
	  for (i = 1; i <= n; i++) { printf "%-15s", order[i]; \
	  for (j = 1; j <= k; j++) printf " %9d", count[order[i], kinds[j]]; print "" } }' \
	  build/$(1)/reports/cell_growth.tsv
endef

.PHONY: cell-growth cell-growth-partition cell-growth-top
cell-growth: cell-growth-partition cell-growth-top
cell-growth-partition:
	$(call growth_table,srs_partition)
cell-growth-top:
	$(call growth_table,hillock_srs)

# CHECKS
# The placed design of each level against its floorplan and scan targets.
.PHONY: check-floorplan-partition check-floorplan-top
check-floorplan-partition: $(PARTITION_DIR)/placed.odb
	$(call layout_step,srs_partition,scripts/check_floorplan.tcl)
	@tail -14 $(PARTITION_DIR)/logs/check_floorplan.log

check-floorplan-top: $(TOP_DIR)/placed.odb
	$(call layout_step,hillock_srs,scripts/check_floorplan.tcl)
	@tail -14 $(TOP_DIR)/logs/check_floorplan.log

CI_TARGETS += check-floorplan-partition check-floorplan-top
