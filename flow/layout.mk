LAYOUT := $(BUILD)/layout
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PICTURE_RESOLUTION ?= 0.1
ROW_PICTURE_RESOLUTION ?= 0.5
ABSTRACT_STAGE ?= place

BLOCK_SCRIPTS := flow/settings.tcl flow/common.tcl
FLOORPLAN_SCRIPTS := $(BLOCK_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl
GRID_SCRIPTS := $(BLOCK_SCRIPTS) flow/grid.tcl flow/pins.tcl flow/pin_rules.tcl
PLACE_SCRIPTS := $(BLOCK_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/port_registers.tcl flow/spares.tcl

layout_env = LEVEL=$(1) DESIGN=$(2) NETLIST=$(3) SDC=$(4) RESULTS=$(LAYOUT)/$(1) \
	FLOW_DIR=flow THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

# $(call run_stage,LEVEL,STAGE,SCRIPT,ENV)
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk defines it"; exit 1; }
	@mkdir -p $(LAYOUT)/$(1)/$(2)
	$(4) $(PNR) -exit flow/$(3).tcl > $(LAYOUT)/$(1)/$(2)/$(2).log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/$(1)/$(2)/$(2).log; exit 1; }
endef

# $(call block_rules,LEVEL,TOP,NETLIST,SDC)
define block_rules
$(LAYOUT)/$(1)/floorplan/layout.odb: $(3) $(4) $(FLOORPLAN_SCRIPTS) flow/$(1).tcl
	$$(call run_stage,$(1),floorplan,floorplan,$$(call layout_env,$(1),$(2),$(3),$(4)))

$(LAYOUT)/$(1)/grid/layout.odb: $(LAYOUT)/$(1)/floorplan/layout.odb $(GRID_SCRIPTS) flow/$(1).tcl
	$$(call run_stage,$(1),grid,grid,$$(call layout_env,$(1),$(2),$(3),$(4)))

$(LAYOUT)/$(1)/place/layout.odb: $(LAYOUT)/$(1)/grid/layout.odb $(PLACE_SCRIPTS) flow/$(1).tcl
	$$(call run_stage,$(1),place,place,$$(call layout_env,$(1),$(2),$(3),$(4)))
	@head -n 6 $(LAYOUT)/$(1)/place/place.rpt

$(LAYOUT)/$(1)/clock/layout.odb: $(LAYOUT)/$(1)/place/layout.odb $(BLOCK_SCRIPTS) flow/clock.tcl flow/clock_placement.tcl flow/port_clock.tcl flow/port_registers.tcl flow/$(1).tcl
	$$(call run_stage,$(1),clock,clock,$$(call layout_env,$(1),$(2),$(3),$(4)))
	@head -n 6 $(LAYOUT)/$(1)/clock/clock.rpt

$(LAYOUT)/$(1)/route/layout.odb: $(LAYOUT)/$(1)/clock/layout.odb $(BLOCK_SCRIPTS) flow/route.tcl flow/$(1).tcl
	$$(call run_stage,$(1),route,route,$$(call layout_env,$(1),$(2),$(3),$(4)))
	@head -n 6 $(LAYOUT)/$(1)/route/route.rpt
	@grep -E 'Total|overflow' $(LAYOUT)/$(1)/route/route.log | tail -n 3

$(LAYOUT)/$(1)/detail/layout.odb: $(LAYOUT)/$(1)/clock/layout.odb $(BLOCK_SCRIPTS) flow/detail.tcl flow/$(1).tcl
	$$(call run_stage,$(1),detail,detail,$$(call layout_env,$(1),$(2),$(3),$(4)))
	@head -n 6 $(LAYOUT)/$(1)/detail/detail.rpt

$(LAYOUT)/$(1)/eco/layout.odb: $(LAYOUT)/$(1)/detail/layout.odb $(BLOCK_SCRIPTS) flow/eco.tcl flow/recovery.tcl flow/$(1).tcl
	$$(call run_stage,$(1),eco,eco,$$(call layout_env,$(1),$(2),$(3),$(4)))
	@head -n 6 $(LAYOUT)/$(1)/eco/eco.rpt

# abstracts for the row, from constraints without the input drivers, which
# would be counted into every arc of the model
$(LAYOUT)/$(1)/abstract/$(2).lef: $(LAYOUT)/$(1)/$(ABSTRACT_STAGE)/layout.odb $(BLOCK_SCRIPTS) flow/abstract.tcl
	@mkdir -p $(LAYOUT)/$(1)/abstract
	grep -v set_driving_cell $(4) > $(LAYOUT)/$(1)/abstract/model.sdc
	$$(call run_stage,$(1),abstract,abstract,$$(call layout_env,$(1),$(2),$(3),$(LAYOUT)/$(1)/abstract/model.sdc) ABSTRACT_STAGE=$(ABSTRACT_STAGE))

$(LAYOUT)/$(1)/place/$(1).png: $(LAYOUT)/$(1)/place/layout.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/$(1)/place/layout.def \
		PICTURE=$$(abspath $$@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		$(OPENROAD) -gui -exit flow/picture.tcl > $(LAYOUT)/$(1)/place/picture.log 2>&1

# inserted cells by kind, and the hold buffers by what they pad, at any
# saved stage, with a map of the global router's overflow where the stage has
# a congestion report
CENSUS_STAGE ?= eco
$(LAYOUT)/$(1)/$$(CENSUS_STAGE)/census.rpt: $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/layout.odb flow/census.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk defines it"; exit 1; }
	$$(call layout_env,$(1),$(2),$(3),$(4)) CENSUS_STAGE=$$(CENSUS_STAGE) $(PNR) -exit flow/census.tcl \
		> $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/census.log 2>&1 || { tail -n 20 $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/census.log; exit 1; }
	@if [ -f $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/congestion.rpt ]; then \
		python3 flow/congestion_map.py --report $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/congestion.rpt \
			--def $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/layout.def --png $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/congestion.png \
			>> $$@ || exit 1; fi
	@cat $$@

layout-$(1)-census: $(LAYOUT)/$(1)/$$(CENSUS_STAGE)/census.rpt
layout-$(1)-floorplan: $(LAYOUT)/$(1)/floorplan/layout.odb
layout-$(1)-grid: $(LAYOUT)/$(1)/grid/layout.odb
layout-$(1)-place: $(LAYOUT)/$(1)/place/layout.odb
layout-$(1)-picture: $(LAYOUT)/$(1)/place/$(1).png
layout-$(1)-clock: $(LAYOUT)/$(1)/clock/layout.odb
layout-$(1)-abstract: $(LAYOUT)/$(1)/abstract/$(2).lef
layout-$(1)-route: $(LAYOUT)/$(1)/route/layout.odb
layout-$(1)-detail: $(LAYOUT)/$(1)/detail/layout.odb
layout-$(1)-eco: $(LAYOUT)/$(1)/eco/layout.odb
layout-$(1): layout-$(1)-place layout-$(1)-picture

.PHONY: layout-$(1)-census layout-$(1)-floorplan layout-$(1)-grid layout-$(1)-place layout-$(1)-picture layout-$(1)-clock layout-$(1)-route layout-$(1)-detail layout-$(1)-eco layout-$(1)-abstract layout-$(1)
endef

$(eval $(call block_rules,tile,switch_tile,$(TILE_NETLIST),$(SDC_TILE)))
$(eval $(call block_rules,center,switch_center,$(CENTER_NETLIST),$(SDC_CENTER)))

layout: layout-tile layout-center layout-row

.PHONY: layout

# floorplan and scan checks
check_env = LEVEL=$(1) DESIGN=$(2) RESULTS=$(LAYOUT)/$(1) FLOW_DIR=flow THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

check-floorplan-%: $(LAYOUT)/%/place/layout.odb
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk defines it"; exit 1; }
	$(call check_env,$*,$*) CHECK_STAGE=floorplan $(PNR) -exit flow/check_floorplan.tcl 2>&1 \
		| tee $(LAYOUT)/$*/floorplan/check.log | grep -E '^(pass|FAIL) '
	$(call check_env,$*,$*) CHECK_STAGE=place $(PNR) -exit flow/check_floorplan.tcl 2>&1 \
		| tee $(LAYOUT)/$*/place/check.log | grep -E '^(pass|FAIL) '

check-floorplan-center: check-floorplan-tile

check-floorplan: check-floorplan-tile check-floorplan-center check-floorplan-row

.PHONY: check-floorplan

# spares after the ECO, against their places in the placed design
check-spares-%: $(LAYOUT)/%/eco/layout.odb
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk defines it"; exit 1; }
	$(call check_env,$*,$*) CHECK_STAGE=eco $(PNR) -exit flow/check_floorplan.tcl 2>&1 \
		| tee $(LAYOUT)/$*/eco/check.log | grep -E '^(pass|FAIL) '

check-spares: check-spares-tile check-spares-center

.PHONY: check-spares

# The spare checks must fail on two copies of the tile's placed design, one
# with a spare taken out of a cluster and one with a spare output on a net.
SPARE_FAULT_DIR := $(LAYOUT)/tile/spare-faults
spare_fault_env = LEVEL=tile DESIGN=tile RESULTS=$(SPARE_FAULT_DIR)/$(1) FLOW_DIR=flow THREADS=$(THREADS) \
	FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=place DATABASE=$(LAYOUT)/tile/place/layout.odb FAULT=$(1) \
	FAULTY=$(SPARE_FAULT_DIR)/$(1)/place/layout.odb

check-floorplan-fault: $(LAYOUT)/tile/place/layout.odb
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk defines it"; exit 1; }
	@rm -rf $(SPARE_FAULT_DIR)
	@mkdir -p $(SPARE_FAULT_DIR)
	$(call spare_fault_env,removed) $(PNR) -exit flow/spare_fault.tcl > $(SPARE_FAULT_DIR)/removed.log 2>&1 \
		|| { tail -n 5 $(SPARE_FAULT_DIR)/removed.log; exit 1; }
	$(call spare_fault_env,removed) $(PNR) -exit flow/check_floorplan.tcl > $(SPARE_FAULT_DIR)/removed/check.log 2>&1 || true
	grep '^FAIL  spare_mix: 1 clusters off the mix and 0 spares of no kind 0:' $(SPARE_FAULT_DIR)/removed/check.log
	grep '^FAIL tile place: ' $(SPARE_FAULT_DIR)/removed/check.log
	$(call spare_fault_env,loaded) $(PNR) -exit flow/spare_fault.tcl > $(SPARE_FAULT_DIR)/loaded.log 2>&1 \
		|| { tail -n 5 $(SPARE_FAULT_DIR)/loaded.log; exit 1; }
	$(call spare_fault_env,loaded) $(PNR) -exit flow/check_floorplan.tcl > $(SPARE_FAULT_DIR)/loaded/check.log 2>&1 || true
	grep '^FAIL  spare_outputs: 1 spare outputs loaded' $(SPARE_FAULT_DIR)/loaded/check.log
	grep '^FAIL tile place: ' $(SPARE_FAULT_DIR)/loaded/check.log
	@echo "the spare checks failed on both faulty copies"

.PHONY: check-floorplan-fault

# row, on the routed blocks' views at SS
ROW_LEFS := $(BUILD)/handoff/tile/switch_tile.lef $(BUILD)/handoff/center/switch_center.lef
ROW_LIBS := $(BUILD)/handoff/tile/switch_tile_ss.lib $(BUILD)/handoff/center/switch_center_ss.lib
ROW_SCRIPTS := $(BLOCK_SCRIPTS) flow/row.tcl
row_env = $(call layout_env,row,switch_row,$(ROW_NETLIST),$(SDC_ROW)) BLOCK_LEFS="$(ROW_LEFS)" BLOCK_LIBS="$(ROW_LIBS)"

$(LAYOUT)/row/floorplan/layout.odb: $(ROW_NETLIST) $(SDC_ROW) $(ROW_LEFS) $(ROW_SCRIPTS) flow/row_floorplan.tcl
	$(call run_stage,row,floorplan,row_floorplan,$(row_env))

$(LAYOUT)/row/grid/layout.odb: $(LAYOUT)/row/floorplan/layout.odb $(ROW_SCRIPTS) flow/row_grid.tcl flow/row_pins.tcl flow/pin_rules.tcl
	$(call run_stage,row,grid,row_grid,$(row_env))

$(LAYOUT)/row/place/layout.odb: $(LAYOUT)/row/grid/layout.odb $(ROW_SCRIPTS) flow/row_place.tcl
	$(call run_stage,row,place,row_place,$(row_env))
	@head -n 6 $(LAYOUT)/row/place/place.rpt

$(LAYOUT)/row/place/row.png: $(LAYOUT)/row/place/layout.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/row/place/layout.def BLOCK_LEFS="$(ROW_LEFS)" \
		PICTURE=$(abspath $@) PICTURE_RESOLUTION=$(ROW_PICTURE_RESOLUTION) \
		$(OPENROAD) -gui -exit flow/picture.tcl > $(LAYOUT)/row/place/picture.log 2>&1

layout-row-floorplan: $(LAYOUT)/row/floorplan/layout.odb
layout-row-grid: $(LAYOUT)/row/grid/layout.odb
layout-row-place: $(LAYOUT)/row/place/layout.odb
layout-row-picture: $(LAYOUT)/row/place/row.png
layout-row: layout-row-place layout-row-picture

.PHONY: layout-row-floorplan layout-row-grid layout-row-place layout-row-picture layout-row

check-floorplan-row: $(LAYOUT)/row/place/layout.odb
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk defines it"; exit 1; }
	$(row_env) $(PNR) -exit flow/check_row.tcl 2>&1 | tee $(LAYOUT)/row/place/check.log | grep -E '^(pass|FAIL) '

.PHONY: check-floorplan-row

include flow/handoff.mk
