# ENGINEERING CHANGE
# The change is kept as a patch over the frozen sources. Its copy holds the
# committed RTL, bench, model, macros and design.json with the patch
# applied, and design.json's paths point into the copy, because the
# sign-off command reads them from the project root.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/credit_stall_id.patch
ECO_SIGNOFF := signoff/eco/hillock_srs.toml
ECO_TESTS := +test=revision +test=credit_stall
ECO_INPUTS := $(RTL) $(MACRO_MODELS) $(sort $(wildcard tb/*.sv tb/*/*.sv model/*)) design.json $(ECO_PATCH)

# credit_ok is high whenever no lane of the ingress register is valid, so
# the stall term with in_valid stuck at 1 is the same logic.
ECO_EQUIVALENT := --equivalent 'rtl/hillock_srs.sv:388:in_valid stuck at 1=credit_ok is high whenever no lane of the ingress register is valid'

.PHONY: eco-source eco-bench eco-coverage eco-mutants eco-mutants-lines

eco-source: $(ECO_SRC)/design.json
eco-bench: $(ECO_DIR)/bench.log
eco-coverage: $(ECO_DIR)/coverage.log
eco-mutants: $(ECO_DIR)/mutants.log
eco-mutants-lines: $(ECO_DIR)/mutants_lines.log

$(eval $(call input_hash,$(ECO_DIR)/source.hash,$(ECO_INPUTS),))

$(ECO_SRC)/design.json: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model macros design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; d = json.load(open(path)); \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["model"] = prefix + d["model"]; json.dump(d, open(path, "w"), indent=2)' $@ $(ECO_SRC)/

# SIGN-OFF RUNS OF THE CHANGE
ECO_CONFIG := $(ECO_SIGNOFF) $(wildcard signoff/*.toml)

$(ECO_DIR)/bench.log: $(ECO_SRC)/design.json $(ECO_CONFIG)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF) --only design,bench --out build/so_eco_bench 2>&1 | tee $@.new
	@mv $@.new $@

$(ECO_DIR)/coverage.log: $(ECO_SRC)/design.json $(ECO_CONFIG)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF) --only coverage --out build/so_eco_coverage 2>&1 | tee $@.new
	@mv $@.new $@

$(ECO_DIR)/mutants.log: $(ECO_SRC)/design.json $(ECO_CONFIG)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF) --only mutants --out build/so_eco_mutants 2>&1 | tee $@.new
	@mv $@.new $@

# Mutants on every line that the patch adds to the RTL, against the
# change's own tests.
$(ECO_DIR)/mutants_lines.log: $(ECO_DIR)/source.hash scripts/eco_mutants.py
	python3 scripts/eco_mutants.py $(ECO_PATCH) $(ECO_TESTS) --work $(ECO_DIR)/mutants_lines \
	  --jobs $(SIGNOFF_JOBS) $(ECO_EQUIVALENT) 2>&1 | tee $@.new
	@mv $@.new $@

# CI runs the change's bench and its mutants on the changed lines, beside
# the frozen design's checks.
CI_TARGETS += eco-bench eco-mutants-lines
