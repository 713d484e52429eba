# four-state reset check and netlist runs of the row testbench, in the simulator

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_CELL_DIR := $(BUILD)/checks/cells
NETSIM_TIMEOUT ?= 1500

NETLIST_TILE ?= $(BUILD)/handoff/tile/switch_tile.v
NETLIST_CENTER ?= $(BUILD)/handoff/center/switch_center.v
NETLIST_ROW ?= $(BUILD)/handoff/row/switch_row.v

# the kit models the RVT cells only, so the LVT and SLVT cells are renamed
# copies, and empty.v stands in for the fill, tap and decap cells
NETSIM_KIT_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(KIT_VERILOG)/empty.v
NETSIM_CELLS := $(NETSIM_KIT_MODELS) $(foreach vt,L SL,$(addprefix $(NETSIM_CELL_DIR)/$(vt)VT_,$(notdir $(NETSIM_KIT_MODELS))))

netsim-cells:
	@test -d $(KIT_VERILOG) && test -f $(KIT_VERILOG)/empty.v || { echo "FAIL     no cell models in $(KIT_VERILOG)"; exit 1; }
	@rm -rf $(NETSIM_CELL_DIR)
	@mkdir -p $(NETSIM_CELL_DIR)
	@for model in $(NETSIM_KIT_MODELS); do \
		for vt in L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(NETSIM_CELL_DIR)/$${vt}VT_$$(basename $$model); \
		done; \
	done

# $(call netsim_run,DIR,NAME,TOP,SOURCES AND OPTIONS)
# every run leaves NAME.log, NAME.rc and NAME.time, and the verdict reads them
define netsim_run
	@/usr/bin/time -f %e -o $(1)/$(2).time timeout $(NETSIM_TIMEOUT) \
		$(SIM) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps $(addprefix -v ,$(NETSIM_CELLS)) \
		$(4) --top $(3) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).rc
	@echo "$(2): exit $$(cat $(1)/$(2).rc), $$(tail -n 1 $(1)/$(2).time) s"

endef

# four-state reset check on RTL and on every final netlist
# FAULT=1 drives one control output of each design by X instead, into a folder
# of its own, and every key must then fail
XCHECK_DIR := $(BUILD)/checks/xcheck$(if $(FAULT),-fault)
XCHECK_OPTIONS := +incdir+checks/xcheck
XCHECK_RTL := $(if $(FAULT),$(patsubst rtl/tile/switch_tile.sv,$(XCHECK_DIR)/rtl_switch_tile.sv,$(RTL_SOURCES)),$(RTL_SOURCES))
XCHECK_TILE := $(if $(FAULT),$(XCHECK_DIR)/switch_tile.v,$(NETLIST_TILE))
XCHECK_CENTER := $(if $(FAULT),$(XCHECK_DIR)/switch_center.v,$(NETLIST_CENTER))
XCHECK_ROW := $(if $(FAULT),$(XCHECK_DIR)/switch_row.v,$(NETLIST_ROW))

x-reset: netsim-cells
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
ifneq ($(FAULT),)
	python3 checks/xcheck/cut_output.py rtl/tile/switch_tile.sv north_tx_up $(XCHECK_DIR)/rtl_switch_tile.sv
	python3 checks/xcheck/cut_output.py $(NETLIST_TILE) north_tx_up $(XCHECK_DIR)/switch_tile.v
	python3 checks/xcheck/cut_output.py $(NETLIST_CENTER) noc_rx_tready $(XCHECK_DIR)/switch_center.v
	python3 checks/xcheck/cut_output.py $(NETLIST_ROW) north3_tx_up $(XCHECK_DIR)/switch_row.v
endif
	$(call netsim_run,$(XCHECK_DIR),rtl_tile,tile_xcheck_tb,$(XCHECK_OPTIONS) $(XCHECK_RTL) checks/xcheck/tile_xcheck_tb.sv)
	$(call netsim_run,$(XCHECK_DIR),rtl_center,center_xcheck_tb,$(XCHECK_OPTIONS) $(XCHECK_RTL) checks/xcheck/center_xcheck_tb.sv)
	$(call netsim_run,$(XCHECK_DIR),rtl_row,row_xcheck_tb,$(XCHECK_OPTIONS) $(XCHECK_RTL) checks/xcheck/row_xcheck_tb.sv)
	$(call netsim_run,$(XCHECK_DIR),tile,tile_xcheck_tb,$(XCHECK_OPTIONS) $(XCHECK_TILE) checks/xcheck/tile_xcheck_tb.sv)
	$(call netsim_run,$(XCHECK_DIR),center,center_xcheck_tb,$(XCHECK_OPTIONS) $(XCHECK_CENTER) checks/xcheck/center_xcheck_tb.sv)
	$(call netsim_run,$(XCHECK_DIR),row,row_xcheck_tb,$(XCHECK_OPTIONS) $(XCHECK_ROW) $(NETLIST_TILE) $(NETLIST_CENTER) checks/xcheck/row_xcheck_tb.sv)
	python3 checks/xcheck/xcheck.py $(XCHECK_DIR)

# latency and sustained runs of the row testbench on the final netlists
# LATENCY_FORWARD_MAX=3 or LATENCY_REDUCE_MAX=10 shows the bounds failing
LATENCY_DIR := $(BUILD)/checks/latency
LATENCY_FORWARD_MAX ?= 5
LATENCY_REDUCE_MAX ?= 11
LATENCY_BENCH = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(" ".join(["+incdir+" + path for path in bench["inc"]] + bench["files"]))' designs/row.json)
LATENCY_SOURCES = $(NETLIST_ROW) $(NETLIST_TILE) $(NETLIST_CENTER) $(LATENCY_BENCH)
LATENCY_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/row.json)

netlist-latency: netsim-cells
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	$(call netsim_run,$(LATENCY_DIR),latency,row_tb,$(LATENCY_SOURCES) +test=latency +period_ns=$(LATENCY_PERIOD))
	$(call netsim_run,$(LATENCY_DIR),sustained,row_tb,$(LATENCY_SOURCES) +test=sustained +period_ns=$(LATENCY_PERIOD))
	python3 checks/latency/latency.py $(LATENCY_DIR) --forward-max $(LATENCY_FORWARD_MAX) --reduce-max $(LATENCY_REDUCE_MAX)

.PHONY: netsim-cells x-reset netlist-latency

# virus and sustained runs on every level's final netlist, with activity
# Each level runs as its sign-off configuration runs it, with its netlist in
# place of its RTL and the activity of the instance that the configuration
# names. The simulator records activity from a time to the end of the run, so
# each workload runs twice, from the start and from the end of its window, and
# the judge takes the difference. The windows come from the same runs on RTL.
ACTIVITY_DIR := $(BUILD)/checks/activity
ACTIVITY_LEVELS := tile center row
ACTIVITY_WORKLOADS := virus sustained
activity_instance = row_tb.$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["instance"])' designs/$(1).json)
ACTIVITY_SCOPE_tile = $(call activity_instance,tile)
ACTIVITY_SCOPE_center = $(call activity_instance,center)
ACTIVITY_SCOPE_row := row_tb.dut
ACTIVITY_SOURCES_tile = $(NETLIST_TILE) $(filter-out rtl/tile/%,$(RTL_SOURCES))
ACTIVITY_SOURCES_center = $(NETLIST_CENTER) $(filter-out rtl/center/%,$(RTL_SOURCES))
ACTIVITY_SOURCES_row = $(NETLIST_ROW) $(NETLIST_TILE) $(NETLIST_CENTER)
activity_pairs = $(foreach level,$(ACTIVITY_LEVELS),--level $(level) $(1)/$(level)_virus $(1)/$(level)_sustained)

activity_options = --activity $(2).saif --activity-scope $(ACTIVITY_SCOPE_$(1)) --activity-from $$(cat $(2).from)

# $(call activity_run,LEVEL,WORKLOAD,EDGE)
define activity_run
	@python3 checks/activity/activity.py window $(ACTIVITY_DIR)/rtl_$(2).log $(3) > $(ACTIVITY_DIR)/$(1)_$(2)_$(3).from
	$(call netsim_run,$(ACTIVITY_DIR),$(1)_$(2)_$(3),row_tb,$(ACTIVITY_SOURCES_$(1)) $(LATENCY_BENCH) +test=$(2) +period_ns=$(LATENCY_PERIOD) $(call activity_options,$(1),$(ACTIVITY_DIR)/$(1)_$(2)_$(3)))
endef

netlist-activity: netsim-cells
	@rm -rf $(ACTIVITY_DIR)
	@mkdir -p $(ACTIVITY_DIR)
	$(foreach workload,$(ACTIVITY_WORKLOADS),$(call netsim_run,$(ACTIVITY_DIR),rtl_$(workload),row_tb,$(RTL_SOURCES) $(LATENCY_BENCH) +test=$(workload) +period_ns=$(LATENCY_PERIOD)))
	$(foreach level,$(ACTIVITY_LEVELS),$(foreach workload,$(ACTIVITY_WORKLOADS),$(foreach edge,start end,$(call activity_run,$(level),$(workload),$(edge)))))
	python3 checks/activity/activity.py compare --period $(LATENCY_PERIOD) $(call activity_pairs,$(ACTIVITY_DIR))

# The judge must fail with the workloads swapped, with a file missing and with
# a file cut short. It reads the runs of netlist-activity.
ACTIVITY_FAULT_DIR := $(ACTIVITY_DIR)/faults

netlist-activity-fault:
	@rm -rf $(ACTIVITY_FAULT_DIR)
	@mkdir -p $(ACTIVITY_FAULT_DIR)
	python3 checks/activity/activity.py compare --period $(LATENCY_PERIOD) \
		$(foreach level,$(ACTIVITY_LEVELS),--level $(level) $(ACTIVITY_DIR)/$(level)_sustained $(ACTIVITY_DIR)/$(level)_virus) \
		> $(ACTIVITY_FAULT_DIR)/swapped.log || true
	for level in $(ACTIVITY_LEVELS); do \
		grep "^FAIL     activity-$$level: [0-9.]* toggles per net per cycle in the sustained window" $(ACTIVITY_FAULT_DIR)/swapped.log || exit 1; \
	done
	for file in $(ACTIVITY_DIR)/tile_virus_*; do ln -s $$file $(ACTIVITY_FAULT_DIR)/; done
	rm $(ACTIVITY_FAULT_DIR)/tile_virus_end.saif
	head -c 200000 $(ACTIVITY_DIR)/tile_virus_start.saif > $(ACTIVITY_FAULT_DIR)/cut_virus_start.saif
	for suffix in start.log start.rc start.time start.from end.log end.rc end.time end.from end.saif; do \
		ln -s $(ACTIVITY_DIR)/tile_virus_$$suffix $(ACTIVITY_FAULT_DIR)/cut_virus_$$suffix; \
	done
	python3 checks/activity/activity.py compare --period $(LATENCY_PERIOD) --level tile $(ACTIVITY_FAULT_DIR)/tile_virus $(ACTIVITY_DIR)/tile_sustained \
		> $(ACTIVITY_FAULT_DIR)/missing.log || true
	grep '^FAIL     netlist-virus-tile: tile_virus_end.saif is missing' $(ACTIVITY_FAULT_DIR)/missing.log
	grep '^FAIL     activity-tile: a run or its activity is missing' $(ACTIVITY_FAULT_DIR)/missing.log
	python3 checks/activity/activity.py compare --period $(LATENCY_PERIOD) --level tile $(ACTIVITY_FAULT_DIR)/cut_virus $(ACTIVITY_DIR)/tile_sustained \
		> $(ACTIVITY_FAULT_DIR)/cut.log || true
	grep '^FAIL     netlist-virus-tile: cut_virus_start.saif cannot be read' $(ACTIVITY_FAULT_DIR)/cut.log
	@echo "the activity judge failed on each bad input"

.PHONY: netlist-activity netlist-activity-fault

# idle activity for the power budget: the row's four-state testbench on the
# final netlists, with clocks running, resets released, neighbours up and no
# traffic. Activity is recorded from POWER_IDLE_FROM_PS to the end of the run,
# about 200 core cycles after both resets end, so that the window holds
# neither reset nor the first credit grants.
POWER_IDLE_DIR := $(BUILD)/checks/power-idle
POWER_IDLE_LEVELS := tile center
POWER_IDLE_CYCLES ?= 2000
POWER_IDLE_FROM_PS ?= 136000
POWER_IDLE_SCOPE_tile = row_xcheck_tb.$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["instance"])' designs/tile.json)
POWER_IDLE_SCOPE_center = row_xcheck_tb.$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["instance"])' designs/center.json)
POWER_IDLE_SOURCES = $(XCHECK_OPTIONS) $(NETLIST_ROW) $(NETLIST_TILE) $(NETLIST_CENTER) checks/xcheck/row_xcheck_tb.sv

# $(call power_idle_run,LEVEL)
define power_idle_run
	$(call netsim_run,$(POWER_IDLE_DIR),$(1)_idle,row_xcheck_tb,$(POWER_IDLE_SOURCES) +check_cycles=$(POWER_IDLE_CYCLES) \
		--activity $(POWER_IDLE_DIR)/$(1)_idle.saif --activity-scope $(POWER_IDLE_SCOPE_$(1)) --activity-from $(POWER_IDLE_FROM_PS))
	@echo $(POWER_IDLE_FROM_PS) > $(POWER_IDLE_DIR)/$(1)_idle.from
	@test "$$(cat $(POWER_IDLE_DIR)/$(1)_idle.rc)" = 0 && grep -qx "XCHECK PASS" $(POWER_IDLE_DIR)/$(1)_idle.log \
		|| { echo "FAIL     $(1)_idle: the run does not pass"; exit 1; }
	@release=$$(sed -n 's/^XCHECK resets held .* released by core cycle [0-9]* (\([0-9.]*\) ns)$$/\1/p' $(POWER_IDLE_DIR)/$(1)_idle.log); \
	if [ -z "$$release" ]; then echo "FAIL     $(1)_idle: the log states no reset release"; exit 1; fi; \
	awk -v release="$$release" -v period=$(LATENCY_PERIOD) -v from=$(POWER_IDLE_FROM_PS) 'BEGIN { exit !((release + 8 * period) * 1000 < from) }' \
		|| { echo "FAIL     $(1)_idle: resets released at $$release ns, neighbours up 8 cycles later, not before $(POWER_IDLE_FROM_PS) ps"; exit 1; }; \
	echo "$(1)_idle: resets released at $$release ns, activity from $(POWER_IDLE_FROM_PS) ps"

endef

power-idle: netsim-cells
	@rm -rf $(POWER_IDLE_DIR)
	@mkdir -p $(POWER_IDLE_DIR)
	$(foreach level,$(POWER_IDLE_LEVELS),$(call power_idle_run,$(level)))

.PHONY: power-idle
