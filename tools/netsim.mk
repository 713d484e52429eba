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
