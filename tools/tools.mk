SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# command lines for other makefiles, each followed by its script or job
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= $(THREADS)
SYNTH_EFFORT ?= medium
SYNTH_VT ?= LVT,RVT,SLVT
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# $(call synth_rule,TOP,SDC,DIR,EXTRA)
# DIR/done is rebuilt when the hash of the sources, the constraints, this
# file, the script, the command or the tool's version changes
define synth_rule
$(3)/inputs.hash: FORCE
	$$(call refresh_hash,$$@,$$(RTL_SOURCES) $(2) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(1) $(4) $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_LEAK_PRICE))

$(3)/done: $(3)/inputs.hash
	@mkdir -p $(3)
	printf '%s\n' $$(RTL_SOURCES) > $(3)/sources.f
	$(SYNTH) $(SYNTH_SCRIPT) top=$(1) sources=$(3)/sources.f out=$(3) sdc=$(2) \
		threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) vt=$(SYNTH_VT) leak_price=$(SYNTH_LEAK_PRICE) $(4) \
		> $(3)/synth.log 2>&1 || { tail -n 20 $(3)/synth.log; exit 1; }
	@sed -n 's/^Note: \[FLOW-040\] /estimate: /p' $(3)/synth.log >> $(3)/summary.txt
	@cat $(3)/summary.txt
	@touch $$@

$(3)/netlist.v: $(3)/done ;
endef

# lint by the synthesis front end; the clock gate cell is declared by its ports
LINT_DIR := $(BUILD)/lint

lint-synth:
	@mkdir -p $(LINT_DIR)
	@printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(LINT_DIR)/cells.v
	$(SYNTH) lint --rules chip --empty-blackboxes --ours $(LINT_DIR)/cells.v $(foreach top,$(LINT_TOPS),--top $(top)) $(RTL_SOURCES)

.PHONY: lint-synth

# the row testbench in the four-state simulator, every run of the sign-off list
SIM_DIR := $(BUILD)/bench-sim

bench-sim:
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/row.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		if $(SIM) sim --threads $(THREADS) -f tb/row_tb.f --top row_tb $$plusargs +period_ns=0.68 > "$(SIM_DIR)/$$name.log" 2>&1 \
			&& grep -qx "BENCH PASS" "$(SIM_DIR)/$$name.log"; then \
			echo "pass  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs"; failed=1; \
		fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

.PHONY: bench-sim

include tools/netsim.mk
include tools/scan.mk
