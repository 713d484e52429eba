SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

THREADS ?= 4
BUILD := build

RTL_PACKAGE := rtl/common/noc_pkg.sv
RTL_SOURCES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*/*.sv)))

# $(call refresh_hash,FILE,INPUTS,TEXT) rewrites FILE only when the hash of the
# inputs' contents and TEXT changes, so stages follow content and not dates
define refresh_hash
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(sort $(2)); } | sha256sum | cut -d ' ' -f 1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include tools/tools.mk
include tools/equiv.mk

# synthesis
TILE_LANES ?=
SYNTH_TILE_DIR := $(BUILD)/synth/tile$(if $(TILE_LANES),-lanes$(TILE_LANES))
SYNTH_CENTER_DIR := $(BUILD)/synth/center
SYNTH_ROW_DIR := $(BUILD)/synth/row

SDC_TILE := constraints/tile_func.sdc
SDC_CENTER := constraints/center_func.sdc
SDC_ROW := constraints/row_func.sdc
SDC_TILE_SHIFT := constraints/tile_shift.sdc
SDC_CENTER_SHIFT := constraints/center_shift.sdc
SDC_ROW_SHIFT := constraints/row_shift.sdc

$(eval $(call synth_rule,switch_tile,$(SDC_TILE),$(SYNTH_TILE_DIR),$(if $(TILE_LANES),parameter=LANES=$(TILE_LANES))))
$(eval $(call synth_rule,switch_center,$(SDC_CENTER),$(SYNTH_CENTER_DIR),))
$(eval $(call synth_rule,switch_row,$(SDC_ROW),$(SYNTH_ROW_DIR),blackbox=switch_tile blackbox=switch_center))

TILE_NETLIST := $(SYNTH_TILE_DIR)/netlist.v
CENTER_NETLIST := $(SYNTH_CENTER_DIR)/netlist.v
ROW_NETLIST := $(SYNTH_ROW_DIR)/netlist.v

synth-tile: $(SYNTH_TILE_DIR)/done
synth-center: $(SYNTH_CENTER_DIR)/done
synth-row: $(SYNTH_ROW_DIR)/done
synth: synth-tile synth-center synth-row

# area by unit, from a synthesis that keeps the modules
AREA_DIR := $(BUILD)/area
$(eval $(call synth_rule,switch_tile,$(SDC_TILE),$(AREA_DIR)/tile,keep_hierarchy=1))
$(eval $(call synth_rule,switch_center,$(SDC_CENTER),$(AREA_DIR)/center,keep_hierarchy=1))

area-report: $(AREA_DIR)/tile/done $(AREA_DIR)/center/done flow/area_report.py
	@for level in tile center; do \
		python3 flow/area_report.py $(AREA_DIR)/$$level/netlist.v $(FLOW_HOME)/platforms/asap7/lef > $(AREA_DIR)/$$level.txt; \
		echo "$$level"; cat $(AREA_DIR)/$$level.txt; \
	done

# lint
LINT_TOPS := switch_row switch_tile switch_center

lint: lint-synth
	@printf '`verilator_config\nlint_off -file "*/cells.v"\n' > $(LINT_DIR)/cells.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module switch_row \
		$(LINT_DIR)/cells.vlt $(LINT_DIR)/cells.v $(RTL_SOURCES)

# testbench, one run for each entry of the row's bench plusargs
ASAP7_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN_ROW := designs/row.json
BENCH_DIR := $(BUILD)/bench
bench_field = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))$(1))' $(DESIGN_ROW))

bench:
	@test -f $(DESIGN_ROW) || { echo "$(DESIGN_ROW) is missing"; exit 1; }
	@test -f tb/row_tb.f || { echo "tb/row_tb.f is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module $(call bench_field,["bench"]["top"]) \
		--timescale $(call bench_field,["bench"].get("timescale", "1ns/1ps")) \
		-Mdir $(BENCH_DIR)/obj -o bench -f tb/row_tb.f > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["bench"]["plusargs"]))' $(DESIGN_ROW) \
		> $(BENCH_DIR)/runs.txt
	@period=$(call bench_field,["clocks"][0]["period_ns"]); failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		$(BENCH_DIR)/obj/bench $$plusargs +period_ns=$$period > "$(BENCH_DIR)/$$name.log" 2>&1; \
		if [ "$$(grep -v '^- ' "$(BENCH_DIR)/$$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$(BENCH_DIR)/$$name.log"; then \
			echo "pass  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs"; failed=1; \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# runs of the row testbench outside the row's sign-off list, which the
# sign-off command's design check caps at 12 runs
EXTRA_RUNS := test=routing,seed=2 test=reduction,seed=3 test=reset,seed=4 test=egress test=arbitration_reset test=config,seed=2 test=noc,seed=2 test=reset_min,seed=3

bench-extra: bench
	@period=$(call bench_field,["clocks"][0]["period_ns"]); failed=0; \
	for run in $(EXTRA_RUNS); do \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		$(BENCH_DIR)/obj/bench $$plusargs +period_ns=$$period > "$(BENCH_DIR)/$$run.log" 2>&1; \
		if [ "$$(grep -v '^- ' "$(BENCH_DIR)/$$run.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$(BENCH_DIR)/$$run.log"; then \
			echo "pass  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs"; failed=1; \
		fi; \
	done; \
	exit $$failed

# the virus with the partials of north3 held to one in four cycles must fail on its load
bench-fault: bench
	$(BENCH_DIR)/obj/bench +test=virus +idle_lane=3 +period_ns=$(call bench_field,["clocks"][0]["period_ns"]) \
		+verilator+error+limit+100 > $(BENCH_DIR)/virus-idle-lane.log 2>&1 || true
	grep -qx "BENCH FAIL" $(BENCH_DIR)/virus-idle-lane.log
	grep "virus load: tile 3 lanes busy in" $(BENCH_DIR)/virus-idle-lane.log

# The row's blocks take LANES = 2, where the reduction unit builds no word
# queue. bench-lanes runs the row testbench on a copy of the row whose eight
# tiles and center take LANES = BENCH_LANES, with the model built at the same
# LANES through ROW_LANES. It runs every entry of the sign-off list but the
# virus: the virus's NoC stream interleaves the all-reduce's partials one for
# one with the broadcast, half a partial a cycle, and its load bounds ask for
# LANES/4, which that stream meets only at LANES = 2.
BENCH_LANES ?= 3
LANES_DIR := $(BUILD)/bench-lanes$(BENCH_LANES)
LANES_LEFT_OUT := +test=virus

# $(call lanes_build,DIR,WORD_QUEUE): the row copy, its file list with
# WORD_QUEUE as the word queue's source, and the bench, built in DIR
define lanes_build
	@rm -rf $(1) && mkdir -p $(1)
	@sed -E 's/^  (switch_tile|switch_center) (u_tile_[0-7]|u_center) \($$/  \1 #(.LANES($(BENCH_LANES))) \2 (/' \
		rtl/row/switch_row.sv > $(1)/switch_row.sv
	@test "$$(grep -c '^  switch_\(tile\|center\) #(.LANES($(BENCH_LANES))) ' $(1)/switch_row.sv)" = 9 \
		|| { echo "the row copy in $(1) does not set LANES in all nine blocks"; exit 1; }
	@sed -e 's#^rtl/row/switch_row.sv$$#$(1)/switch_row.sv#' -e 's#^rtl/reduce/reduction_word_queue.sv$$#$(2)#' \
		tb/row_tb.f > $(1)/row_tb.f
	@grep -qx '$(1)/switch_row.sv' $(1)/row_tb.f && grep -qx '$(2)' $(1)/row_tb.f \
		|| { echo "the file list in $(1) does not name the row copy and the word queue"; exit 1; }
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module row_tb --timescale 1ns/1ps \
		+define+ROW_LANES=$(BENCH_LANES) -Mdir $(1)/obj -o bench -f $(1)/row_tb.f > $(1)/build.log 2>&1 \
		|| { tail -n 20 $(1)/build.log; exit 1; }
endef

bench-lanes:
	$(call lanes_build,$(LANES_DIR),rtl/reduce/reduction_word_queue.sv)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_ROW) \
		| grep -vx -- '$(LANES_LEFT_OUT)' > $(LANES_DIR)/runs.txt
	@echo "LANES = $(BENCH_LANES) in every block; left out: $(LANES_LEFT_OUT)"
	@period=$(call bench_field,["clocks"][0]["period_ns"]); failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		$(LANES_DIR)/obj/bench $$plusargs +period_ns=$$period > "$(LANES_DIR)/$$name.log" 2>&1; \
		if [ "$$(grep -v '^- ' "$(LANES_DIR)/$$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$(LANES_DIR)/$$name.log"; then \
			echo "pass  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs"; failed=1; \
		fi; \
	done < $(LANES_DIR)/runs.txt; \
	exit $$failed

# the word queue with last_word set, not cleared, by reset: the last word that
# it shows after reset raises sum_valid with no join in the unit, and the
# reduction case must fail on a flit that the scoreboard does not expect at an
# output of the row
LANES_FAULT_DIR := $(LANES_DIR)-fault
LANES_FAULT_SOURCE := $(LANES_DIR)-fault-source

bench-lanes-fault:
	@rm -rf $(LANES_FAULT_SOURCE) && mkdir -p $(LANES_FAULT_SOURCE)
	@sed "s/^      last_word <= 1'b0;$$/      last_word <= 1'b1;/w $(LANES_FAULT_SOURCE)/fault.txt" \
		rtl/reduce/reduction_word_queue.sv > $(LANES_FAULT_SOURCE)/reduction_word_queue.sv
	@test "$$(wc -l < $(LANES_FAULT_SOURCE)/fault.txt)" = 1 || { echo "the fault is not one line"; exit 1; }
	$(call lanes_build,$(LANES_FAULT_DIR),$(LANES_FAULT_SOURCE)/reduction_word_queue.sv)
	$(LANES_FAULT_DIR)/obj/bench +test=reduction +period_ns=$(call bench_field,["clocks"][0]["period_ns"]) \
		> $(LANES_FAULT_DIR)/test=reduction.log 2>&1 || true
	@! grep -qx "BENCH PASS" $(LANES_FAULT_DIR)/test=reduction.log
	grep -m 1 "unexpected flit" $(LANES_FAULT_DIR)/test=reduction.log

.PHONY: bench-lanes bench-lanes-fault

# the credit rule of a link receiver under random limits, outside the row
# testbench, and once on a receiver that grants on a pop whatever the limit
CREDIT_DIR := $(BUILD)/credit
credit_check = verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module link_input_tb \
	-Mdir $(1)/obj -o check rtl/common/noc_pkg.sv $(2) checks/credit/link_input_tb.sv > $(1)/build.log 2>&1 \
	|| { tail -n 20 $(1)/build.log; exit 1; }; \
	$(1)/obj/check > $(1)/check.log 2>&1; tail -n 2 $(1)/check.log

credit-check:
	@mkdir -p $(CREDIT_DIR)
	@$(call credit_check,$(CREDIT_DIR),rtl/link/link_input.sv)
	@grep -qx "CREDIT CHECK PASS" $(CREDIT_DIR)/check.log

credit-check-fault:
	@mkdir -p $(CREDIT_DIR)/fault
	sed 's/assign at_limit = outstanding <= {1.b0, credit_limit\[channel\]};/assign at_limit = outstanding <= 5'"'"'(DEPTH);/' \
		rtl/link/link_input.sv > $(CREDIT_DIR)/fault/link_input.sv
	! cmp -s rtl/link/link_input.sv $(CREDIT_DIR)/fault/link_input.sv
	@$(call credit_check,$(CREDIT_DIR)/fault,$(CREDIT_DIR)/fault/link_input.sv)
	@grep -q "^CREDIT CHECK FAIL" $(CREDIT_DIR)/fault/check.log

# the chip NoC into the center on the forward channel alone, at the core
# clock's period and at the NoC clock's, and once with the NoC port's grant
# a cycle after the pop
ingress_check = verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module center_ingress_tb --timescale 1ps/1ps \
	-Mdir $(1)/obj -o check -v $(ASAP7_CELL_MODELS) $(2) checks/credit/center_ingress_tb.sv > $(1)/build.log 2>&1 \
	|| { tail -n 20 $(1)/build.log; exit 1; }; \
	for period in 680 1000; do \
		$(1)/obj/check +core_period_ps=$$period > $(1)/check_$$period.log 2>&1; grep -h "^channel\|CHECK" $(1)/check_$$period.log; \
	done

ingress-check:
	@mkdir -p $(CREDIT_DIR)/ingress
	@$(call ingress_check,$(CREDIT_DIR)/ingress,$(RTL_SOURCES))
	@for period in 680 1000; do grep -qx "INGRESS CHECK PASS" $(CREDIT_DIR)/ingress/check_$$period.log || exit 1; done

ingress-check-fault:
	@mkdir -p $(CREDIT_DIR)/ingress-fault
	sed 's/if (CENTER || port == PORT_WEST || port == PORT_EAST) begin : g_early/if (port == PORT_WEST || port == PORT_EAST) begin : g_early/' \
		rtl/switch/switch_core.sv > $(CREDIT_DIR)/ingress-fault/switch_core.sv
	! cmp -s rtl/switch/switch_core.sv $(CREDIT_DIR)/ingress-fault/switch_core.sv
	@$(call ingress_check,$(CREDIT_DIR)/ingress-fault,$(filter-out rtl/switch/switch_core.sv,$(RTL_SOURCES)) $(CREDIT_DIR)/ingress-fault/switch_core.sv)
	@grep -qx "INGRESS CHECK FAIL" $(CREDIT_DIR)/ingress-fault/check_680.log

.PHONY: credit-check credit-check-fault ingress-check ingress-check-fault

# protocol models
model:
	$(MAKE) -C model/murphi

model-faults:
	$(MAKE) -C model/murphi faults

# layout, scan, views and sign-off
-include flow/layout.mk

# the project's own checks of the layouts
include checks/checks.mk

# continuous integration: the sign-off command's function checks at every
# level, the flow at full size through detailed routing of every level (the
# row on the routed blocks' views), the floorplan and scan checks, the stage
# gates and the early sign-off run on each placed level
SIGNOFF := signoff
LEVELS := tile center row
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function-$*

ci-function: $(addprefix ci-function-,$(LEVELS))

ci-flow: synth
	$(MAKE) layout-tile-eco layout-center-eco
	$(MAKE) layout-row-route check-floorplan check-spares check-floorplan-fault
	python3 flow/stage_gate.py $(BUILD)/layout/tile/eco/eco.rpt \
		$(BUILD)/layout/center/eco/eco.rpt $(BUILD)/layout/row/route/route.rpt
	python3 flow/stage_gate.py --only overflow $(BUILD)/layout/tile/detail/detail.rpt \
		$(BUILD)/layout/center/detail/detail.rpt

ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/layout/$*/place/layout.def --out $(BUILD)/signoff/ci-early-$*

# the row's early run times it with the blocks' views at every corner
ci-early-row: $(tile_VIEWS) $(center_VIEWS)

ci-early: $(addprefix ci-early-,$(LEVELS))

ci: lint-synth bench-sim bench-extra bench-lanes credit-check ingress-check ci-function ci-flow equiv ci-early
	@echo "ci passed"

.PHONY: area-report ci ci-function ci-flow ci-early

clean-synth:
	rm -rf $(BUILD)/synth

FORCE:

.PHONY: synth synth-tile synth-center synth-row lint bench bench-extra bench-fault model model-faults clean-synth FORCE

# sign-off: every level to GDS and views, the sign-off command on each level
# in turn, then the project's own checks; every part runs, and any miss fails
OWN_CHECKS := credit-check ingress-check scan-shift x-reset netlist-latency netlist-activity flat-timing flat-compare slvt-share utilization equiv delay-cells check-spares
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures, and SIGNOFF_FLAGS=--release holds every level to the release
# bars against that record
SIGNOFF_FLAGS ?= $(SIGNOFF_RECORD)

signoff: handoff
	@failed=0; \
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check missed"; failed=1; }; \
	done; \
	exit $$failed

.PHONY: signoff
