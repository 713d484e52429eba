BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ifndef PNR
include tools/tools.mk
endif

# The checks read the layouts as they stand. No database is a prerequisite,
# so that a check never starts the flow.
CHECKS := $(BUILD)/checks
CHECK_LAYOUT := $(BUILD)/layout
CHECK_STAGE := eco

# flat timing of the row with every block's parasitics, one corner a session
FLAT_DIR := $(CHECKS)/flat
FLAT_RUNS ?= func_ss func_ff shift_ss shift_ff
FLAT_SKEW_LIMIT ?=

# $(call flat_netlist,DATABASE,NETLIST) writes the netlist and the table of
# pin shapes again when the database is newer. A netlist that cannot be
# written is removed, and the runs that need it fail.
define flat_netlist
	@mkdir -p $(dir $(2))
	@if [ ! -f $(1) ]; then \
		rm -f $(2) $(basename $(2)).pins; echo "$(1) is missing"; \
	elif [ $(1) -nt $(2) ] || [ checks/flat/block_netlist.tcl -nt $(2) ] || [ ! -f $(basename $(2)).pins ]; then \
		rm -f $(2) $(basename $(2)).pins; \
		DATABASE=$(1) NETLIST=$(2) PINS=$(basename $(2)).pins $(PNR) -exit checks/flat/block_netlist.tcl > $(basename $(2)).log 2>&1 \
			|| tail -n 5 $(basename $(2)).log; \
	fi
endef

flat_env = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) RESULTS=$(FLAT_DIR) LEVEL=row DESIGN=switch_row \
	TILE_NETLIST=$(FLAT_DIR)/switch_tile.v CENTER_NETLIST=$(FLAT_DIR)/switch_center.v \
	ROW_NETLIST=$(FLAT_DIR)/switch_row.v ROW_SPEF=$(CHECK_LAYOUT)/row/route/layout.spef \
	TILE_SPEF=$(CHECK_LAYOUT)/tile/$(CHECK_STAGE)/layout.spef CENTER_SPEF=$(CHECK_LAYOUT)/center/$(CHECK_STAGE)/layout.spef

# $(call flat_runs,DIRECTORY,RUNS,SDC_DIRECTORY,ENVIRONMENT): a run that
# fails leaves no report, which the judge counts as a miss
define flat_runs
	$(call flat_netlist,$(CHECK_LAYOUT)/tile/$(CHECK_STAGE)/layout.odb,$(FLAT_DIR)/switch_tile.v)
	$(call flat_netlist,$(CHECK_LAYOUT)/center/$(CHECK_STAGE)/layout.odb,$(FLAT_DIR)/switch_center.v)
	$(call flat_netlist,$(CHECK_LAYOUT)/row/route/layout.odb,$(FLAT_DIR)/switch_row.v)
	@for stage in tile/$(CHECK_STAGE) center/$(CHECK_STAGE) row/route; do \
		if [ $(CHECK_LAYOUT)/$$stage/layout.spef -ot $(CHECK_LAYOUT)/$$stage/layout.odb ]; then \
			echo "$(CHECK_LAYOUT)/$$stage: the parasitics are older than the database"; \
			rm -f $(FLAT_DIR)/switch_$${stage%/*}.v; \
		fi; \
	done
	@mkdir -p $(1)
	@for run in $(2); do \
		mode=$${run%_*}; corner=$$(echo $${run#*_} | tr a-z A-Z); \
		rm -f $(1)/$$run.rpt; start=$$(date +%s); \
		$(flat_env) MODE=$$mode CORNER=$$corner SDC=$(3)/row_$$mode.sdc CENTER_SDC=constraints/center_$$mode.sdc $(4) \
			REPORT=$(1)/$$run.rpt $(PNR) -exit checks/flat/flat_timing.tcl > $(1)/$$run.log 2>&1 \
			|| tail -n 5 $(1)/$$run.log; \
		echo "$$run: $$(( $$(date +%s) - start )) s"; \
	done
endef

flat-timing:
	$(call flat_runs,$(FLAT_DIR),$(FLAT_RUNS),constraints)
	python3 checks/flat/judge.py $(FLAT_DIR) $(FLAT_RUNS) --views $(FLAT_DIR) $(if $(FLAT_SKEW_LIMIT),--skew-limit $(FLAT_SKEW_LIMIT))

# Paths inside the blocks, each block alone under its own constraints and the
# constants of its place in the row, against the same endpoints in the flat
# row. It reads the netlists that flat-timing writes. No endpoint may read
# more than the margin of its check worse in the row than alone
# (specification, Hold padding and thresholds).
COMPARE_DIR := $(CHECKS)/flat-compare
COMPARE_BLOCKS ?= u_tile_0 u_tile_3 u_center
COMPARE_RUNS ?= func_ss_setup func_ff_hold shift_ss_setup shift_ff_hold
COMPARE_COUNT ?= 200
COMPARE_MARGIN_setup ?= 18.5
COMPARE_MARGIN_hold ?= 9.0
compare_margin = $(COMPARE_MARGIN_$(call compare_word,$(1),3))

compare_word = $(word $(2),$(subst _, ,$(1)))
compare_level = $(if $(filter u_tile_%,$(1)),tile,center)
compare_env = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) RESULTS=$(COMPARE_DIR) \
	MODE=$(call compare_word,$(1),1) CORNER=$(if $(filter ss,$(call compare_word,$(1),2)),SS,FF) \
	DELAY=$(if $(filter setup,$(call compare_word,$(1),3)),max,min)

# $(call compare_alone,DIRECTORY,RUN,BLOCK,DETAIL): a run that fails leaves
# no table, which the comparison counts as a miss
define compare_alone
	@$(call compare_env,$(2)) SCOPE=alone LEVEL=$(call compare_level,$(3)) DESIGN=switch_$(call compare_level,$(3)) \
		BLOCK=$(3) OUT_DIR=$(1)/$(2)/alone $(if $(4),DETAIL_ENDPOINTS=$(1)/$(2)/alone) \
		NETLIST=$(FLAT_DIR)/switch_$(call compare_level,$(3)).v \
		SPEF=$(CHECK_LAYOUT)/$(call compare_level,$(3))/$(CHECK_STAGE)/layout.spef \
		SDC=constraints/$(call compare_level,$(3))_$(call compare_word,$(2),1).sdc \
		$(PNR) -exit checks/flat/compare.tcl > $(1)/$(2)/alone/$(3).log 2>&1 || tail -n 5 $(1)/$(2)/alone/$(3).log

endef

# $(call compare_flat,DIRECTORY,RUN,SDC_DIRECTORY,DETAIL)
define compare_flat
	@$(flat_env) $(call compare_env,$(2)) SCOPE=flat BLOCKS="$(COMPARE_BLOCKS)" \
		OUT_DIR=$(1)/$(2)/flat $(if $(4),DETAIL_ENDPOINTS=$(1)/$(2)/flat) \
		SDC=$(3)/row_$(call compare_word,$(2),1).sdc CENTER_SDC=constraints/center_$(call compare_word,$(2),1).sdc \
		TILE_DATABASE=$(CHECK_LAYOUT)/tile/$(CHECK_STAGE)/layout.odb \
		CENTER_DATABASE=$(CHECK_LAYOUT)/center/$(CHECK_STAGE)/layout.odb \
		ROW_DATABASE=$(CHECK_LAYOUT)/row/route/layout.odb \
		$(PNR) -exit checks/flat/compare.tcl > $(1)/$(2)/flat/flat.log 2>&1 || tail -n 5 $(1)/$(2)/flat/flat.log

endef

# $(call compare_run,DIRECTORY,RUN,SDC_DIRECTORY): the first pass times
# every endpoint, the second expands the paths that the first selects
define compare_run
	@rm -rf $(1)/$(2)
	@mkdir -p $(1)/$(2)/alone $(1)/$(2)/flat
	$(foreach block,$(COMPARE_BLOCKS),$(call compare_alone,$(1),$(2),$(block),))
	$(call compare_flat,$(1),$(2),$(3),)
	@python3 checks/flat/compare.py --alone $(1)/$(2)/alone --flat $(1)/$(2)/flat --blocks $(COMPARE_BLOCKS) \
		--run $(2) --count $(COMPARE_COUNT) --margin 0 --select
	$(foreach block,$(COMPARE_BLOCKS),$(call compare_alone,$(1),$(2),$(block),detail))
	$(call compare_flat,$(1),$(2),$(3),detail)

endef

compare_judge = python3 checks/flat/compare.py --alone $(1)/$(2)/alone --flat $(1)/$(2)/flat \
	--blocks $(COMPARE_BLOCKS) --run $(2) --count $(COMPARE_COUNT) --margin $(3) --report $(1)/$(2).rpt

flat-compare:
	$(foreach run,$(COMPARE_RUNS),$(call compare_run,$(COMPARE_DIR),$(run),constraints))
	@failed=0; $(foreach run,$(COMPARE_RUNS),$(call compare_judge,$(COMPARE_DIR),$(run),$(call compare_margin,$(run))) || failed=1;) \
		exit $$failed

# The comparison must fail on the row timed at 660 ps against the blocks at
# 680 ps with no margin, and on a flat run whose table of the center is
# missing.
COMPARE_FAULT_DIR := $(COMPARE_DIR)-faults

flat-compare-fault:
	@rm -rf $(COMPARE_FAULT_DIR)
	@mkdir -p $(COMPARE_FAULT_DIR)/sdc
	sed 's/-period 680 /-period 660 /' constraints/row_func.sdc > $(COMPARE_FAULT_DIR)/sdc/row_func.sdc
	$(call compare_run,$(COMPARE_FAULT_DIR),func_ss_setup,$(COMPARE_FAULT_DIR)/sdc)
	$(call compare_judge,$(COMPARE_FAULT_DIR),func_ss_setup,0) --pending /dev/null > $(COMPARE_FAULT_DIR)/period.log || true
	grep '^FAIL     flat-compare-func-ss-setup-u_tile_0: [1-9][0-9]* of [0-9]* endpoints read more than 0.0 ps worse' \
		$(COMPARE_FAULT_DIR)/period.log
	rm $(COMPARE_FAULT_DIR)/func_ss_setup/flat/u_center.ends
	$(call compare_judge,$(COMPARE_FAULT_DIR),func_ss_setup,0) --pending /dev/null > $(COMPARE_FAULT_DIR)/missing.log || true
	grep '^FAIL     flat-compare-func-ss-setup-u_center: not compared: .*u_center.ends is missing' \
		$(COMPARE_FAULT_DIR)/missing.log
	@echo "the comparison failed on each bad input"

# SLVT share at every level
SLVT_LIMIT ?=
slvt_share = python3 checks/slvt_share.py --tile $(CHECK_LAYOUT)/tile/final.def \
	--center $(CHECK_LAYOUT)/center/final.def --row $(CHECK_LAYOUT)/row/final.def

slvt-share:
	@mkdir -p $(CHECKS)
	$(slvt_share) --report $(CHECKS)/slvt.rpt $(if $(SLVT_LIMIT),--limit $(SLVT_LIMIT))

# utilization of the blocks after the scan swap, after placement and at the end
UTILIZATION_DIR := $(CHECKS)/utilization
UTILIZATION_LIMIT ?=

define measure_utilization
	@mkdir -p $(UTILIZATION_DIR)
	@for level in tile center; do \
		for stage in floorplan place $(CHECK_STAGE); do \
			rm -f $(UTILIZATION_DIR)/$${level}_$$stage.rpt; \
			FLOW_DIR=flow LEVEL=$$level STAGE=$$stage DATABASE=$(CHECK_LAYOUT)/$$level/$$stage/layout.odb \
				REPORT=$(UTILIZATION_DIR)/$${level}_$$stage.rpt $(PNR) -exit checks/utilization.tcl \
				> $(UTILIZATION_DIR)/$${level}_$$stage.log 2>&1 || tail -n 5 $(UTILIZATION_DIR)/$${level}_$$stage.log; \
		done; \
	done
endef

utilization:
	$(measure_utilization)
	python3 checks/utilization.py $(UTILIZATION_DIR) --final-stage $(CHECK_STAGE) $(if $(UTILIZATION_LIMIT),--limit $(UTILIZATION_LIMIT))

# power budget of the tile and the center under the virus, sustained and idle
# workloads, from the activity of the netlist runs (netlist-activity and
# power-idle). Every net of the final netlist is in the activity, so at most
# POWER_UNANNOTATED_LIMIT percent of the pins may be left to the timer.
POWER_DIR := $(CHECKS)/power
POWER_ACTIVITY_DIR ?= $(BUILD)/checks/activity
POWER_IDLE_ACTIVITY_DIR ?= $(BUILD)/checks/power-idle
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_LEVELS := tile center
POWER_WORKLOADS := virus sustained idle
POWER_UNANNOTATED_LIMIT ?= 1
# the idle window must last 1,500 core cycles and hold the resets and the
# neighbours' up signals high
POWER_IDLE_MIN_PS = $(shell python3 -c 'print(round(1500 * $(LATENCY_PERIOD) * 1000))')
POWER_HELD_tile := core_rst_n=1 west_rx_up=1 east_rx_up=1 north_rx_up=1 south_rx_up=1
POWER_HELD_center := core_rst_n=1 noc_rst_n=1 west_rx_up=1 east_rx_up=1
power_scope_virus = $(subst .,/,$(ACTIVITY_SCOPE_$(1)))
power_scope_sustained = $(subst .,/,$(ACTIVITY_SCOPE_$(1)))
power_scope_idle = $(subst .,/,$(POWER_IDLE_SCOPE_$(1)))

# $(call power_saif_WORKLOAD,LEVEL,WORKLOAD) writes the window's activity
define power_saif_pair
	python3 checks/power/saif_window.py $(POWER_ACTIVITY_DIR)/$(1)_$(2)_start.saif $(POWER_ACTIVITY_DIR)/$(1)_$(2)_end.saif \
		-o $(POWER_DIR)/$(1)_$(2).saif \
		--window $$(( $$(cat $(POWER_ACTIVITY_DIR)/$(1)_$(2)_end.from) - $$(cat $(POWER_ACTIVITY_DIR)/$(1)_$(2)_start.from) ))
endef
power_saif_virus = $(power_saif_pair)
power_saif_sustained = $(power_saif_pair)

define power_saif_idle
	python3 checks/power/saif_window.py $(POWER_IDLE_ACTIVITY_DIR)/$(1)_idle.saif -o $(POWER_DIR)/$(1)_idle.saif \
		--min-window $(POWER_IDLE_MIN_PS) $(addprefix --constant ,$(POWER_HELD_$(1)))
endef

# $(call power_table,LEVEL,WORKLOAD)
define power_table
	$(call power_saif_$(2),$(1),$(2))
	FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) RESULTS=$(POWER_DIR) LEVEL=$(1) DESIGN=switch_$(1) \
		DATABASE=$(CHECK_LAYOUT)/$(1)/$(CHECK_STAGE)/layout.odb SPEF=$(CHECK_LAYOUT)/$(1)/$(CHECK_STAGE)/layout.spef \
		SDC=constraints/$(1)_func.sdc SAIF=$(POWER_DIR)/$(1)_$(2).saif SCOPE=$(call power_scope_$(2),$(1)) \
		TABLE=$(POWER_DIR)/$(1)_$(2).tsv UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) \
		$(PNR) -exit checks/power/power_split.tcl > $(POWER_DIR)/$(1)_$(2).log 2>&1 \
		|| { tail -n 5 $(POWER_DIR)/$(1)_$(2).log; exit 1; }
	@grep -E '^(activity|unannotated pins|power of)' $(POWER_DIR)/$(1)_$(2).log

endef

power-budget:
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)
	$(foreach level,$(POWER_LEVELS),$(foreach workload,$(POWER_WORKLOADS),$(call power_table,$(level),$(workload))))
	python3 checks/power/power_split.py --report $(POWER_DIR)/power.rpt \
		$(foreach level,$(POWER_LEVELS),$(foreach workload,$(POWER_WORKLOADS),--table $(level) $(workload) $(POWER_DIR)/$(level)_$(workload).tsv)) \
		$(foreach level,$(POWER_LEVELS),$(if $(wildcard $(POWER_SIGNOFF_DIR)/$(level)/power/instances.tsv),--signoff $(level) $(POWER_SIGNOFF_DIR)/$(level)/power/instances.tsv))

# The window's reader must fail on a file cut short, on the start and end
# runs swapped, and on a net of the idle run that is not held. The power
# table's reader must fail on a table cut short. It reads the runs of
# netlist-activity, power-idle and power-budget.
POWER_FAULT_DIR := $(POWER_DIR)-faults

power-budget-fault:
	@rm -rf $(POWER_FAULT_DIR)
	@mkdir -p $(POWER_FAULT_DIR)
	head -c 200000 $(POWER_ACTIVITY_DIR)/tile_virus_start.saif > $(POWER_FAULT_DIR)/cut.saif
	python3 checks/power/saif_window.py $(POWER_FAULT_DIR)/cut.saif $(POWER_ACTIVITY_DIR)/tile_virus_end.saif \
		-o $(POWER_FAULT_DIR)/cut_window.saif > $(POWER_FAULT_DIR)/cut.log 2>&1 || true
	grep 'cut.saif cannot be read' $(POWER_FAULT_DIR)/cut.log
	python3 checks/power/saif_window.py $(POWER_ACTIVITY_DIR)/tile_virus_end.saif $(POWER_ACTIVITY_DIR)/tile_virus_start.saif \
		-o $(POWER_FAULT_DIR)/swapped.saif > $(POWER_FAULT_DIR)/swapped.log 2>&1 || true
	grep 'lasts [0-9]*, not less than' $(POWER_FAULT_DIR)/swapped.log
	python3 checks/power/saif_window.py $(POWER_IDLE_ACTIVITY_DIR)/tile_idle.saif -o $(POWER_FAULT_DIR)/held.saif \
		--constant core_rst_n=0 > $(POWER_FAULT_DIR)/held.log 2>&1 || true
	grep 'core_rst_n is not held at 0' $(POWER_FAULT_DIR)/held.log
	head -n 2000 $(POWER_DIR)/tile_virus.tsv > $(POWER_FAULT_DIR)/cut.tsv
	python3 checks/power/power_split.py --report $(POWER_FAULT_DIR)/cut.rpt --table tile virus $(POWER_FAULT_DIR)/cut.tsv \
		> $(POWER_FAULT_DIR)/table.log 2>&1 || true
	grep 'holds [0-9]* instances, and its last line does not give that count' $(POWER_FAULT_DIR)/table.log
	@echo "the power budget's readers failed on each bad input"

# SLVT share of each block at every stage of its flow, with the setup slack of
# the SLVT cells at the last stage
SLVT_TRACE_DIR := $(CHECKS)/slvt-trace

slvt-trace:
	@mkdir -p $(SLVT_TRACE_DIR)
	for level in tile center; do \
		python3 checks/power/slvt_trace.py --level $$level --build $(BUILD) --out $(SLVT_TRACE_DIR)/$$level \
			--pnr "$(PNR)" --threads $(THREADS) --flow-home $(FLOW_HOME) || exit 1; \
	done

own-checks: flat-timing slvt-share utilization

# Each check is run once on a bad input and must fail there: the flat run
# with core_clk at half its period and the center's parasitics cut to their
# first net, the flat run with the south ports' budget 30 ps over the row's,
# the judges on a folder without reports, the tile's pin table with
# one shape moved to M9, and the skew, SLVT and utilization judges with bounds
# below the measured figures. The pending list is left out, so that every miss
# prints FAIL.
FAULT_DIR := $(CHECKS)/layout-faults

checks-faults:
	@mkdir -p $(FAULT_DIR)/flat $(FAULT_DIR)/empty
	sed 's/-period 680 /-period 340 /' constraints/row_func.sdc > $(FAULT_DIR)/flat/row_func.sdc
	awk '/^\*D_NET/ { nets++ } nets < 2' $(CHECK_LAYOUT)/center/$(CHECK_STAGE)/layout.spef > $(FAULT_DIR)/flat/center.spef
	touch -r $(CHECK_LAYOUT)/center/$(CHECK_STAGE)/layout.spef $(FAULT_DIR)/flat/center.spef
	$(call flat_runs,$(FAULT_DIR)/flat,func_ff,$(FAULT_DIR)/flat,CENTER_SPEF=$(FAULT_DIR)/flat/center.spef)
	python3 checks/flat/judge.py $(FAULT_DIR)/flat func_ff --pending /dev/null > $(FAULT_DIR)/flat.log || true
	grep '^FAIL     flat-func-ff-setup: WNS -' $(FAULT_DIR)/flat.log
	grep '^FAIL     flat-func-ff-coverage: [1-9][0-9]* loaded nets' $(FAULT_DIR)/flat.log
	@mkdir -p $(FAULT_DIR)/budget
	sed 's/ south 305}/ south 335}/' constraints/row_func.sdc > $(FAULT_DIR)/budget/row_func.sdc
	$(call flat_runs,$(FAULT_DIR)/budget,func_ss,$(FAULT_DIR)/budget,)
	python3 checks/flat/judge.py $(FAULT_DIR)/budget func_ss --pending /dev/null > $(FAULT_DIR)/budget.log || true
	grep '^FAIL     flat-func-ss-setup: WNS -.* worst in from_ports' $(FAULT_DIR)/budget.log
	python3 checks/flat/judge.py $(FAULT_DIR)/empty func_ss --pending /dev/null > $(FAULT_DIR)/missing.log || true
	grep '^FAIL     flat-func-ss-hold: no report' $(FAULT_DIR)/missing.log
	@mkdir -p $(FAULT_DIR)/views
	cp $(FLAT_DIR)/switch_row.pins $(FLAT_DIR)/switch_center.pins $(FAULT_DIR)/views/
	awk 'NR == 1 { $$3 = "M9" } 1' $(FLAT_DIR)/switch_tile.pins > $(FAULT_DIR)/views/switch_tile.pins
	python3 checks/flat/judge.py $(FAULT_DIR)/flat func_ff --views $(FAULT_DIR)/views --pending /dev/null \
		> $(FAULT_DIR)/views.log || true
	grep '^FAIL     flat-views: .*switch_tile 1 (' $(FAULT_DIR)/views.log
	python3 checks/flat/judge.py $(FAULT_DIR)/flat func_ff --skew-limit 1 --pending /dev/null > $(FAULT_DIR)/skew.log || true
	grep '^FAIL     flat-skew-ff: [0-9.]* ps between' $(FAULT_DIR)/skew.log
	$(slvt_share) --report $(FAULT_DIR)/slvt.rpt --limit 0.05 --pending /dev/null > $(FAULT_DIR)/slvt.log || true
	grep '^FAIL     slvt-[a-z]*: [0-9.]*% of' $(FAULT_DIR)/slvt.log
	$(measure_utilization)
	python3 checks/utilization.py $(UTILIZATION_DIR) --limit 0.5 --pending /dev/null > $(FAULT_DIR)/utilization.log || true
	grep '^FAIL     [a-z]*-utilization: [0-9.]*% placed' $(FAULT_DIR)/utilization.log
	@echo "every check failed on its bad input"

.PHONY: flat-timing flat-compare flat-compare-fault slvt-share utilization power-budget power-budget-fault slvt-trace own-checks checks-faults

include checks/delay_cells/delay_cells.mk
