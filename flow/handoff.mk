HANDOFF := $(BUILD)/handoff
KLAYOUT ?= klayout
VIEW_STAGE ?= eco
FINAL_PICTURE_RESOLUTION ?= 0.25

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LYT := $(KIT)/KLayout/asap7.lyt
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

lowercase = $(shell echo $(1) | tr A-Z a-z)

# final.def is written with the database of the last stage, DATABASE
# $(call gds_rule,LEVEL,TOP,BLOCK_LEFS,BLOCK_GDS,DATABASE)
define gds_rule
$(LAYOUT)/$(1)/final.gds: $(5) $(3) $(4) flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT)/$(1)/final.def -rd gds_file=$$@ -rd top=$(2) \
		-rd lyt=$(KIT_LYT) -rd lefs="$(abspath $(KIT_LEFS) $(3))" -rd cell_gds="$(KIT_GDS)" \
		-rd block_gds="$(4)" > $(LAYOUT)/$(1)/gds.log 2>&1 || { tail -n 20 $(LAYOUT)/$(1)/gds.log; exit 1; }
	@grep -E '^(pass|FAIL) ' $(LAYOUT)/$(1)/gds.log

layout-$(1)-gds: $(LAYOUT)/$(1)/final.gds

.PHONY: layout-$(1)-gds
endef

# views of a routed level, one corner a session: LEF and netlist with the
# slow corner, Liberty at SS, TT and FF
# The model's constraints drop the input drivers, which the model would count
# into every arc, and the scan case, so that the model keeps the scan paths
# for the row's shift mode.
# The row's views also read the blocks' views of the same corner.
view_stage = $(if $(filter row,$(1)),route,$(VIEW_STAGE))
view_blocks = $(if $(filter row,$(1)),$(HANDOFF_LEFS) $(call handoff_libs,$(2)))
view_env = $(if $(filter row,$(1)),BLOCK_LEFS="$(HANDOFF_LEFS)" BLOCK_LIBS="$(call handoff_libs,$(2))")

# $(call corner_lib_rule,LEVEL,TOP,CORNER)
define corner_lib_rule
$(HANDOFF)/$(1)/$(2)_$(call lowercase,$(3)).lib: $(LAYOUT)/$(1)/$(call view_stage,$(1))/layout.odb $(HANDOFF)/$(1)/model.sdc \
		$(call view_blocks,$(1),$(call lowercase,$(3))) flow/abstract.tcl $(BLOCK_SCRIPTS)
	$$(call run_stage,$(1),views_$(call lowercase,$(3)),abstract,$$(call layout_env,$(1),$(2),,$(HANDOFF)/$(1)/model.sdc) \
		ABSTRACT_STAGE=$(call view_stage,$(1)) VIEWS=$(HANDOFF)/$(1) CORNER=$(3) $(call view_env,$(1),$(call lowercase,$(3))))

endef

# $(call view_rules,LEVEL,TOP,SDC)
define view_rules
$(HANDOFF)/$(1)/model.sdc: $(3)
	@mkdir -p $$(@D)
	grep -v -e set_driving_cell -e set_case_analysis $$< > $$@

$(call corner_lib_rule,$(1),$(2),SS)
	cp $(LAYOUT)/$(1)/$(call view_stage,$(1))/layout.spef $(HANDOFF)/$(1)/$(2).spef
	cp $(3) $(HANDOFF)/$(1)/$(2)_func.sdc
	cp $(subst _func,_shift,$(3)) $(HANDOFF)/$(1)/$(2)_shift.sdc

$(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2).spef: $(HANDOFF)/$(1)/$(2)_ss.lib ;

$(foreach corner,TT FF,$(call corner_lib_rule,$(1),$(2),$(corner)))

$(1)_VIEWS := $(HANDOFF)/$(1)/$(2).lef $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)_$(corner).lib)

handoff-$(1): $$($(1)_VIEWS) $(LAYOUT)/$(1)/final.gds

.PHONY: handoff-$(1)
endef

$(eval $(call view_rules,tile,switch_tile,$(SDC_TILE)))
$(eval $(call view_rules,center,switch_center,$(SDC_CENTER)))
$(eval $(call gds_rule,tile,switch_tile,,,$(LAYOUT)/tile/$(VIEW_STAGE)/layout.odb))
$(eval $(call gds_rule,center,switch_center,,,$(LAYOUT)/center/$(VIEW_STAGE)/layout.odb))

# row clock tree and routing, timed with the routed blocks' views
HANDOFF_LEFS := $(HANDOFF)/tile/switch_tile.lef $(HANDOFF)/center/switch_center.lef
HANDOFF_GDS := $(LAYOUT)/tile/final.gds $(LAYOUT)/center/final.gds
handoff_libs = $(HANDOFF)/tile/switch_tile_$(1).lib $(HANDOFF)/center/switch_center_$(1).lib
row_handoff_env = $(call layout_env,row,switch_row,$(ROW_NETLIST),$(SDC_ROW)) \
	BLOCK_LEFS="$(HANDOFF_LEFS)" BLOCK_LIBS="$(call handoff_libs,ss)"

$(LAYOUT)/row/clock/layout.odb: $(LAYOUT)/row/place/layout.odb $(HANDOFF_LEFS) $(call handoff_libs,ss) $(ROW_SCRIPTS) \
		flow/row_clock.tcl flow/row_skew.tcl
	$(call run_stage,row,clock,row_clock,$(row_handoff_env))
	@cat $(LAYOUT)/row/clock/tree.rpt

$(LAYOUT)/row/route/layout.odb: $(LAYOUT)/row/clock/layout.odb $(ROW_SCRIPTS) flow/row_route.tcl
	$(call run_stage,row,route,row_route,$(row_handoff_env))
	@head -n 6 $(LAYOUT)/row/route/route.rpt

# clock arrival at the block pins, one corner a session
define skew_rule
$(LAYOUT)/row/route/skew_$(call lowercase,$(1)).rpt: $(LAYOUT)/row/route/layout.odb $(call handoff_libs,$(call lowercase,$(1))) flow/row_skew.tcl
	$$(row_handoff_env) BLOCK_LIBS="$(call handoff_libs,$(call lowercase,$(1)))" CORNER=$(1) \
		$$(PNR) -exit flow/row_skew.tcl > $(LAYOUT)/row/route/skew_$(call lowercase,$(1)).log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/row/route/skew_$(call lowercase,$(1)).log; exit 1; }
	@cat $$@

endef

$(foreach corner,SS FF,$(eval $(call skew_rule,$(corner))))

$(eval $(call gds_rule,row,switch_row,$(HANDOFF_LEFS),$(HANDOFF_GDS),$(LAYOUT)/row/route/layout.odb))
$(eval $(call view_rules,row,switch_row,$(SDC_ROW)))

layout-row-clock: $(LAYOUT)/row/clock/layout.odb
layout-row-route: $(LAYOUT)/row/route/layout.odb
layout-row-skew: $(LAYOUT)/row/route/skew_ss.rpt $(LAYOUT)/row/route/skew_ff.rpt

.PHONY: layout-row-clock layout-row-route layout-row-skew

# pictures of the routed levels, module groups and the row's clock tree in color
final_database = $(LAYOUT)/$(1)/$(if $(filter row,$(1)),route,$(VIEW_STAGE))/layout.odb
KIT_CELL_LEFS := $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))
BLOCK_DATABASES := $(call final_database,tile) $(call final_database,center)

define picture_rule
$(LAYOUT)/$(1)/$(1).png: $(call final_database,$(1)) flow/picture.py $(if $(filter row,$(1)),$(HANDOFF_LEFS) $(BLOCK_DATABASES))
	python3 flow/picture.py $(LAYOUT)/$(1)/final.def $$@ $(1) \
		$(if $(filter row,$(1)),$(ROW_PICTURE_RESOLUTION),$(FINAL_PICTURE_RESOLUTION)) $(KIT_CELL_LEFS) \
		$(if $(filter row,$(1)),$(HANDOFF_LEFS) switch_tile=$(LAYOUT)/tile/final.def switch_center=$(LAYOUT)/center/final.def)

layout-$(1)-final-picture: $(LAYOUT)/$(1)/$(1).png

.PHONY: layout-$(1)-final-picture
endef

$(foreach level,tile center row,$(eval $(call picture_rule,$(level))))

# pin orders, committed in doc/pins and compared with the routed layouts at
# every hand-off; make pin-orders rewrites them after a layout change
PIN_ORDERS := doc/pins
pin_order_file = $(HANDOFF)/$(1)/switch_$(1)_pins.csv

define pin_order_rule
$(call pin_order_file,$(1)): $(call final_database,$(1)) flow/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/pin_order.py $(LAYOUT)/$(1)/final.def $$@

pin-orders-check-$(1): $(call pin_order_file,$(1))
	@test -f $(PIN_ORDERS)/switch_$(1).csv || { echo "FAIL  $(PIN_ORDERS)/switch_$(1).csv is missing: run make pin-orders"; exit 1; }
	@diff $(PIN_ORDERS)/switch_$(1).csv $$< > $(HANDOFF)/$(1)/pins.diff \
		|| { head -n 10 $(HANDOFF)/$(1)/pins.diff; \
			echo "FAIL  $(PIN_ORDERS)/switch_$(1).csv differs from the routed $(1) in $$$$(grep -c '^[<>]' $(HANDOFF)/$(1)/pins.diff) lines: run make pin-orders and commit the result"; \
			exit 1; }
	@echo "pass  $(PIN_ORDERS)/switch_$(1).csv matches the routed $(1)"

.PHONY: pin-orders-check-$(1)
endef

$(foreach level,tile center row,$(eval $(call pin_order_rule,$(level))))

pin-orders-check: pin-orders-check-tile pin-orders-check-center pin-orders-check-row

pin-orders: $(foreach level,tile center row,$(call pin_order_file,$(level)))
	@mkdir -p $(PIN_ORDERS)
	for level in tile center row; do cp $(HANDOFF)/$$level/switch_$${level}_pins.csv $(PIN_ORDERS)/switch_$$level.csv; done

handoff: handoff-tile handoff-center handoff-row layout-row-skew \
	$(foreach level,tile center row,$(LAYOUT)/$(level)/$(level).png) pin-orders-check

.PHONY: handoff pin-orders pin-orders-check

# the bump feed points of the row for sign-off, generated from the row's
# die and the bump map, and committed
signoff/row_bumps.toml: $(LAYOUT)/row/final.def flow/bump_sources.py flow/settings.tcl flow/row.tcl
	python3 flow/bump_sources.py $< flow/settings.tcl flow/row.tcl $@

bump-sources: signoff/row_bumps.toml

.PHONY: bump-sources
