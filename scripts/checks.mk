# OWN CHECKS
# The targets that the sign-off command leaves to the project. Each prints
# one PASS or FAIL line with its figure and fails on FAIL. They read the final
# databases of both levels. Until the top is routed, TOP_STAGE=placed runs the
# top's checks on its placed netlist and database.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
ifndef SIM
include tools/tools.mk
endif
include tools/own_checks/checks.mk

CHECKS_DIR ?= build/checks
PARTITION_DIR ?= build/srs_partition
TOP_DIR ?= build/hillock_srs
TOP_STAGE ?= final
PARTITION_NETLIST ?= $(PARTITION_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/$(TOP_STAGE).v
PARTITION_CHAINS ?= $(PARTITION_DIR)/chains.tsv
TOP_CHAINS ?= $(TOP_DIR)/chains.tsv
PARTITION_SPEF ?= $(PARTITION_DIR)/final.spef
TOP_SPEF ?= $(if $(filter final,$(TOP_STAGE)),$(TOP_DIR)/final.spef)
RAM_MODEL ?= macros/fakeram_256x64.v
REGFILE_MODEL ?= macros/fakeregfile_128x64.v

.PHONY: own-checks own-checks-fail flat-timing view-error shift-ir area-shares scan-sim xcheck bist-netlist \
  flat-timing-partition shift-ir-partition shift-ir-top area-shares-partition area-shares-top \
  scan-sim-partition scan-sim-top xcheck-rtl xcheck-netlist bist-netlist-partition bist-netlist-top

# Every check runs even after one has failed, and the last line counts them.
OWN_CHECKS := flat-timing view-error shift-ir area-shares scan-sim xcheck bist-netlist
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "own check $$check: FAILED"; \
	  fi; \
	done; \
	echo "own checks: $$passed of $$((passed + failed)) targets passed"; \
	test $$failed -eq 0

# $(call layout_check,SCRIPT,OUT_DIR,CHECK NAME,SETTINGS[,SESSION]): one
# session of a check script, whose last line is written to
# OUT_DIR/result.txt. A session that ends without it, or runs past the
# limit, fails. SESSION replaces the placer's session, check_session.
SESSION_LIMIT_S := 3600
define layout_check
	@mkdir -p $(2)
	@rm -f $(2)/result.txt
	@status=0; \
	$(4) OUT_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(SESSION_LIMIT_S) $(if $(5),$(5),$(call check_session,$(1))) > $(2)/session.log 2>&1 || status=$$?; \
	if [ -f $(2)/result.txt ]; then cat $(2)/result.txt; \
	else echo "$(3) FAIL: no result, see $(2)/session.log"; status=1; fi; \
	exit $$status
endef

# FLAT TIMING
# Both levels' netlists and SPEF, the partitions under their instance names,
# in every mode at SS and FF. FLAT_EXTRA_SDC adds constraints after the
# mode's. A SPEF path may hold the word CORNER (SS or FF), for sign-off's
# extraction of each corner.
# The flat timing runs in OpenSTA, the timer of the sign-off's sessions, so
# that the port budgets count as the sign-off counts them. The placer's timer counts
# an output's budget from its reference register's early arrival with
# reconvergence credit, the sign-off's from the late arrival without it: on
# release 2.0's routed top, with the sign-off's parasitics and the partitions'
# views in both, the worst east output read +11.9 ps in the placer's timer and
# +72.9 ps in the sign-off's, and the worst east input +11.2 and +16.3 ps.
# FLAT_TIMER_SETTINGS holds the placer's timer settings that match sign-off's
# timer, for the view error check, which runs in the placer's session.
FLAT_TIMER_SETTINGS ?= tools/own_checks/timer.tcl
# Release 2.0's slack floors, reported beside the figures as met or missed;
# the check itself passes on the sign-off's bar of 0 ps.
FLAT_FLOORS ?= FLOOR_SETUP=25 FLOOR_HOLD=10 FLOOR_SHIFT_HOLD=20
FLAT_SETTINGS = PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) EXTRA_SDC=$(FLAT_EXTRA_SDC) $(FLAT_FLOORS)
STA ?= sta
sta_session = $(STA) -no_init -exit $(1)

flat-timing:
	$(call layout_check,scripts/flat_timing.tcl,$(CHECKS_DIR)/hillock_srs/flat_timing,flat timing,\
	  LEVEL=hillock_srs $(FLAT_SETTINGS),$(call sta_session,scripts/flat_timing.tcl))

flat-timing-partition:
	$(call layout_check,scripts/flat_timing.tcl,$(CHECKS_DIR)/srs_partition/flat_timing,flat timing,\
	  LEVEL=srs_partition $(FLAT_SETTINGS),$(call sta_session,scripts/flat_timing.tcl))

# PARTITION VIEW ERROR
# The top timed with the partitions' views against the top timed flat, pin
# by pin at the partitions' ports, in the functional mode at SS and FF. A
# view that reads more slack than the flat netlist by more than
# VIEW_TOLERANCE_PS fails. VIEW_SS and VIEW_FF replace a corner's view.
VIEW_TOLERANCE_PS := 5
.PHONY: view-error view-error-partition
view-error: view-error-partition

view-error-partition:
	$(call layout_check,scripts/view_error.tcl,$(CHECKS_DIR)/srs_partition/view_error,view error,\
	  $(FLAT_SETTINGS) TIMER_SETTINGS=$(FLAT_TIMER_SETTINGS) PARTITION_DIR=$(PARTITION_DIR) \
	  TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	  $(if $(VIEW_SS),VIEW_SS=$(VIEW_SS)) $(if $(VIEW_FF),VIEW_FF=$(VIEW_FF)))

# STATIC IR OF THE SHIFT WORKLOAD
# The scan shift simulation's dump gives each net its activity. The top's
# partitions draw the power that the partition's own run measured.
SHIFT_PERIOD_NS := 5.0
shift_settings = LEVEL=$(1) BUILD_DIR=$(2) CORNER=TT PARTITION_DIR=$(PARTITION_DIR) \
  STAGE=$(3) SPEF=$(4) ACTIVITY=$(CHECKS_DIR)/$(1)/scan/shift_activity.tsv \
  PARTITION_POWER=$(CHECKS_DIR)/srs_partition/shift_ir/shift_power_w.txt

shift-ir: shift-ir-partition shift-ir-top

shift-ir-partition: scan-sim-partition
	@$(PYTHON) scripts/shift_ir_activity.py $(call scan_vcd,srs_partition) \
	  $(CHECKS_DIR)/srs_partition/scan/shift_activity.tsv --period-ns $(SHIFT_PERIOD_NS) > /dev/null
	$(call layout_check,scripts/shift_ir.tcl,$(CHECKS_DIR)/srs_partition/shift_ir,static IR of the shift workload,\
	  $(call shift_settings,srs_partition,$(PARTITION_DIR),final,$(PARTITION_SPEF)))

shift-ir-top: scan-sim-top shift-ir-partition
	@$(PYTHON) scripts/shift_ir_activity.py $(call scan_vcd,hillock_srs) \
	  $(CHECKS_DIR)/hillock_srs/scan/shift_activity.tsv --period-ns $(SHIFT_PERIOD_NS) > /dev/null
	$(call layout_check,scripts/shift_ir.tcl,$(CHECKS_DIR)/hillock_srs/shift_ir,static IR of the shift workload,\
	  $(call shift_settings,hillock_srs,$(TOP_DIR),$(TOP_STAGE),$(TOP_SPEF)))

# CELL SHARES
# Hold buffers under 8% of the standard-cell area and SLVT cells at most 25%
# of the standard cells, at each level.
PARTITION_DEF ?= $(PARTITION_DIR)/final.def
TOP_DEF ?= $(TOP_DIR)/$(TOP_STAGE).def
area-shares: area-shares-partition area-shares-top

area-shares-partition:
	$(call layout_check,scripts/area_shares.tcl,$(CHECKS_DIR)/srs_partition/area_shares,cell shares,\
	  LEVEL=srs_partition BUILD_DIR=$(PARTITION_DIR) DEF=$(PARTITION_DEF))

area-shares-top:
	$(call layout_check,scripts/area_shares.tcl,$(CHECKS_DIR)/hillock_srs/area_shares,cell shares,\
	  LEVEL=hillock_srs BUILD_DIR=$(TOP_DIR) PARTITION_DIR=$(PARTITION_DIR) DEF=$(TOP_DEF))

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are the RVT ones renamed, made in the build folder.
CELL_MODELS := $(CHECKS_DIR)/cells/cells.f
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

$(CELL_MODELS): $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  echo $$model; \
	  for vt in L SL; do \
	    renamed=$(@D)/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$renamed; \
	    echo $$renamed; \
	  done; \
	done > $@

# SCAN SHIFT SIMULATION
# Every chain of the level's chain description shifts a maximal-length LFSR
# fill at once, and each scan output is compared bit by bit. The run also
# dumps the shift workload's activity for the drop check.
scan-sim: scan-sim-partition scan-sim-top

SHIFT_WINDOW := 200
scan_vcd = $(CHECKS_DIR)/$(1)/scan/shift.vcd

scan-sim-partition: $(CELL_MODELS)
	@$(PYTHON) scripts/scan_shift_sim.py --level srs_partition --chains $(PARTITION_CHAINS) \
	  --netlist $(PARTITION_NETLIST) --file $(RAM_MODEL) --models $(CELL_MODELS) \
	  --out $(CHECKS_DIR)/srs_partition/scan -- \
	  $(call check_simulate,$(CHECKS_DIR)/srs_partition/scan/files.f,srs_partition_scan_tb,\
	  +chains=$(PARTITION_CHAINS) +vcd=$(call scan_vcd,srs_partition) +window=$(SHIFT_WINDOW))

scan-sim-top: $(CELL_MODELS)
	@$(PYTHON) scripts/scan_shift_sim.py --level hillock_srs --chains $(TOP_CHAINS) \
	  --netlist $(TOP_NETLIST) --file $(PARTITION_NETLIST) --file $(RAM_MODEL) --file $(REGFILE_MODEL) \
	  --models $(CELL_MODELS) --out $(CHECKS_DIR)/hillock_srs/scan -- \
	  $(call check_simulate,$(CHECKS_DIR)/hillock_srs/scan/files.f,hillock_srs_scan_tb,\
	  +chains=$(TOP_CHAINS) +vcd=$(call scan_vcd,hillock_srs) +window=$(SHIFT_WINDOW))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-top-inputs

# The top's functional inputs are false paths in shift: with them changing
# at random between the shift edges, every chain must still shift exactly.
# SCAN_CAPTURE_GROUP=K holds one group's scan_en low, as a bad input.
scan-sim-top-inputs: $(CELL_MODELS)
	@$(PYTHON) scripts/scan_shift_sim.py --level hillock_srs --note "functional inputs toggling" \
	  --chains $(TOP_CHAINS) \
	  --netlist $(TOP_NETLIST) --file $(PARTITION_NETLIST) --file $(RAM_MODEL) --file $(REGFILE_MODEL) \
	  --models $(CELL_MODELS) --out $(CHECKS_DIR)/hillock_srs/scan_inputs -- \
	  $(call check_simulate,$(CHECKS_DIR)/hillock_srs/scan_inputs/files.f,hillock_srs_scan_tb,\
	  +chains=$(TOP_CHAINS) +toggle_inputs $(if $(SCAN_CAPTURE_GROUP),+capture_group=$(SCAN_CAPTURE_GROUP)))

# FOUR-STATE RESET CHECK
# After both resets, with the test inputs at 0, no control output of the top
# may be unknown, in the RTL and in the netlists.
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)
	@$(PYTHON) scripts/xcheck.py --design rtl --design-json design.json \
	  --file $(RAM_MODEL) --file $(REGFILE_MODEL) --models $(CELL_MODELS) \
	  --out $(CHECKS_DIR)/hillock_srs/xcheck_rtl -- \
	  $(call check_simulate,$(CHECKS_DIR)/hillock_srs/xcheck_rtl/files.f,hillock_srs_xcheck_tb,)

xcheck-netlist: $(CELL_MODELS)
	@$(PYTHON) scripts/xcheck.py --design netlist \
	  --file $(RAM_MODEL) --file $(REGFILE_MODEL) --file $(PARTITION_NETLIST) --file $(TOP_NETLIST) \
	  --models $(CELL_MODELS) --out $(CHECKS_DIR)/hillock_srs/xcheck_netlist -- \
	  $(call check_simulate,$(CHECKS_DIR)/hillock_srs/xcheck_netlist/files.f,hillock_srs_xcheck_tb,)

# MEMORY BIST ON THE NETLISTS
# The top starts BIST over AHB-Lite and reads STATUS and BIST_RESULT, which
# covers all 24 macros; the partition alone is started on its own port.
bist-netlist: bist-netlist-top

bist-netlist-partition: $(CELL_MODELS)
	@$(PYTHON) scripts/bist_netlist.py --level srs_partition \
	  --file $(RAM_MODEL) --file $(PARTITION_NETLIST) --models $(CELL_MODELS) \
	  --out $(CHECKS_DIR)/srs_partition/bist -- \
	  $(call check_simulate,$(CHECKS_DIR)/srs_partition/bist/files.f,srs_partition_bist_tb,)

bist-netlist-top: $(CELL_MODELS)
	@$(PYTHON) scripts/bist_netlist.py --level hillock_srs \
	  --file $(RAM_MODEL) --file $(REGFILE_MODEL) --file $(PARTITION_NETLIST) --file $(TOP_NETLIST) \
	  --models $(CELL_MODELS) --out $(CHECKS_DIR)/hillock_srs/bist -- \
	  $(call check_simulate,$(CHECKS_DIR)/hillock_srs/bist/files.f,hillock_srs_bist_tb,)

# BAD INPUTS
# Each check must fail on an input that is wrong on purpose. The inputs that
# are not in tests/cases are made in the build folder from the real ones:
# a chain description with chain 0 one flop short, a top netlist whose rst_n
# port reaches nothing, a DEF with every cell swapped to SLVT and an activity
# file in which every net toggles ten times as often.
BAD_DIR := $(CHECKS_DIR)/bad
bad_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_DIR=$(BAD_DIR)

.PHONY: flat-timing-bad flat-timing-partition-bad view-error-bad shift-ir-bad area-shares-bad \
  scan-sim-bad scan-sim-top-inputs scan-sim-top-inputs-bad xcheck-bad bist-netlist-bad
flat-timing-bad:
	@$(bad_make) flat-timing FLAT_EXTRA_SDC=tests/cases/flat_timing_margins.sdc

flat-timing-partition-bad:
	@$(bad_make) flat-timing-partition FLAT_EXTRA_SDC=tests/cases/flat_timing_margins.sdc

# The typical view stands in for the slow one, as a view of the wrong corner.
view-error-bad:
	@$(bad_make) view-error-partition VIEW_SS=$(PARTITION_DIR)/srs_partition_tt.lib

shift-ir-bad: scan-sim-partition
	@mkdir -p $(BAD_DIR)/srs_partition/scan
	@$(PYTHON) scripts/shift_ir_activity.py $(call scan_vcd,srs_partition) \
	  $(BAD_DIR)/srs_partition/scan/measured.tsv --period-ns $(SHIFT_PERIOD_NS) > /dev/null
	@awk -F '\t' -v OFS='\t' '!/^#/ {$$2 = 10 * $$2} 1' $(BAD_DIR)/srs_partition/scan/measured.tsv \
	  > $(BAD_DIR)/srs_partition/scan/shift_activity.tsv
	$(call layout_check,scripts/shift_ir.tcl,$(BAD_DIR)/srs_partition/shift_ir,static IR of the shift workload,\
	  $(call shift_settings,srs_partition,$(PARTITION_DIR),final,$(PARTITION_SPEF)) \
	  ACTIVITY=$(BAD_DIR)/srs_partition/scan/shift_activity.tsv)

area-shares-bad:
	@mkdir -p $(BAD_DIR)
	@sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /g' $(PARTITION_DEF) > $(BAD_DIR)/all_slvt.def
	@$(bad_make) area-shares-partition PARTITION_DEF=$(BAD_DIR)/all_slvt.def

scan-sim-bad:
	@mkdir -p $(BAD_DIR)
	@awk -F '\t' -v OFS='\t' 'NR == 2 {$$5 = $$5 - 1} 1' $(PARTITION_CHAINS) > $(BAD_DIR)/chains_short.tsv
	@$(bad_make) scan-sim-partition PARTITION_CHAINS=$(BAD_DIR)/chains_short.tsv

# Group 0 captures its D pins while the inputs change.
scan-sim-top-inputs-bad:
	@$(bad_make) scan-sim-top-inputs SCAN_CAPTURE_GROUP=0

xcheck-bad:
	@mkdir -p $(BAD_DIR)
	@sed 's/(rst_n)/(rst_n_open)/g' $(TOP_NETLIST) > $(BAD_DIR)/top_reset_open.v
	@$(bad_make) xcheck-netlist TOP_NETLIST=$(BAD_DIR)/top_reset_open.v

bist-netlist-bad:
	@$(bad_make) bist-netlist RAM_MODEL=tests/cases/fakeram_256x64_stuck.v

# Passes when every check has failed on its bad input.
own-checks-fail:
	@caught=0; missed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-bad; then \
	    missed=$$((missed + 1)); echo "own check $$check: PASSED on its bad input"; \
	  else \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "own checks on bad inputs: $$caught of $$((caught + missed)) failed"; \
	test $$missed -eq 0

# IR MAPS
# The static drop of both workloads at both levels, VDD beside VSS, on a
# scale from 0 to the level's limit. The functional drop is sign-off's where
# a run of it has written one, else the flow's estimate on the placed top.
# The pictures in doc/images are made with IR_MAP_DIR=doc/images.
IR_MAP_DIR ?= build/ir_maps
MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
PARTITION_FUNC_IR ?= build/so_partition/ir/NET.voltage.csv
TOP_SIGNOFF_IR := build/so_top/ir/NET.voltage.csv
TOP_FUNC_IR ?= $(if $(wildcard $(subst NET,VDD,$(TOP_SIGNOFF_IR))),$(TOP_SIGNOFF_IR),$(TOP_DIR)/reports/ir_NET.csv)
TOP_FUNC_SOURCE ?= $(if $(findstring so_top,$(TOP_FUNC_IR)),sign-off of the $(TOP_STAGE) top,flow estimate on the placed top)
PARTITION_BLOCKS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_BLOCKS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_DIR)/srs_partition.lef

# $(call ir_map,DEF,BLOCK LEFS,VOLTAGES,LIMIT %,BIN UM,TITLE,SOURCE,NAME),
# VOLTAGES with NET in place of the supply net's name
ir_map = $(MAP_PYTHON) scripts/ir_map.py --def $(1) $(foreach lef,$(2),--lef $(lef)) \
  --voltages VDD=$(subst NET,VDD,$(3)) --voltages VSS=$(subst NET,VSS,$(3)) \
  --limit-pct $(strip $(4)) --pixel-um $(strip $(5)) --title "$(strip $(6))" --source "$(strip $(7))" \
  --out $(IR_MAP_DIR)/$(strip $(8)).png

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@$(call ir_map,$(PARTITION_DEF),$(PARTITION_BLOCKS),$(PARTITION_FUNC_IR),0.3,0.5,\
	  srs_partition functional: drop of 0.70 V,sign-off of the routed partition,ir_srs_partition_func)
	@$(call ir_map,$(PARTITION_DEF),$(PARTITION_BLOCKS),$(CHECKS_DIR)/srs_partition/shift_ir/ir_NET.csv,\
	  0.3,0.5,srs_partition scan shift: drop of 0.70 V,shift-ir-partition on the routed partition,\
	  ir_srs_partition_shift)
	@$(call ir_map,$(TOP_DEF),$(TOP_BLOCKS),$(TOP_FUNC_IR),2.1,1.0,\
	  hillock_srs functional: drop of 0.70 V,$(TOP_FUNC_SOURCE),ir_hillock_srs_func)
	@$(call ir_map,$(TOP_DEF),$(TOP_BLOCKS),$(CHECKS_DIR)/hillock_srs/shift_ir/ir_NET.csv,2.1,1.0,\
	  hillock_srs scan shift: drop of 0.70 V,shift-ir-top on the $(TOP_STAGE) top,ir_hillock_srs_shift)
