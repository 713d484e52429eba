# the kit's delay cells in the routed blocks: slew and load against Liberty's
# and the SDC's limits, slack through them at each corner, and the lines of
# the router's logs and the sign-off reports that name them
DELAY_CELLS_DIR := $(CHECKS)/delay-cells
DELAY_CELLS_LEVELS := tile center
DELAY_CELLS_RUNS ?= func_ss func_ff shift_ss shift_ff
DELAY_CELLS_SIGNOFF ?= $(BUILD)/signoff
DELAY_CELLS_COMPARE ?= BUFx2_ASAP7_75t_L
# the layout's own extraction, or the sign-off folder whose parasitics of each
# corner are taken instead
DELAY_CELLS_PARASITICS ?=

# $(call delay_cells_listings,DIRECTORY): a run that fails leaves no
# listing, which the judge counts as a miss
define delay_cells_listings
	@mkdir -p $(1)
	@for level in $(DELAY_CELLS_LEVELS); do \
		boxes=$(1)/$$level.boxes; rm -f $$boxes; \
		for run in $(DELAY_CELLS_RUNS); do \
			mode=$${run%_*}; corner=$$(echo $${run#*_} | tr a-z A-Z); \
			rm -f $(1)/$${level}_$$run.cells $(1)/$${level}_$$run.violators; \
			env FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) RESULTS=$(CHECK_LAYOUT)/$$level LEVEL=$$level \
				DESIGN=switch_$$level STAGE=$(CHECK_STAGE) MODE=$$mode CORNER=$$corner SDC=constraints/$${level}_$$mode.sdc \
				SPEF=$(if $(DELAY_CELLS_PARASITICS),$(DELAY_CELLS_PARASITICS)/$$level/parasitics/$$corner.spef,$(CHECK_LAYOUT)/$$level/$(CHECK_STAGE)/layout.spef) \
				LISTING=$(1)/$${level}_$$run.cells \
				$$( [ -f $$boxes ] || echo BOXES=$$boxes ) \
				$(PNR) -exit checks/delay_cells/delay_cells.tcl > $(1)/$${level}_$$run.log 2>&1 \
				|| tail -n 5 $(1)/$${level}_$$run.log; \
		done; \
	done
endef

# $(call delay_cells_judge,DIRECTORY,LEVELS,LAYOUT)
delay_cells_judge = python3 checks/delay_cells/judge.py $(1) --levels $(2) --layout $(3) --stages detail $(CHECK_STAGE) \
	--compare $(DELAY_CELLS_COMPARE)

delay-cells:
	$(call delay_cells_listings,$(DELAY_CELLS_DIR))
	$(call delay_cells_judge,$(DELAY_CELLS_DIR),$(DELAY_CELLS_LEVELS),$(CHECK_LAYOUT)) --runs $(DELAY_CELLS_RUNS) --signoff $(DELAY_CELLS_SIGNOFF) \
		--report $(DELAY_CELLS_DIR)/delay_cells.rpt

# Pin access of every cell on the routed layout, by OpenROAD's pin access
# analysis, a step that the layout tool does not have. It took 13 to 14
# minutes a block on three threads, so it stands apart from delay-cells.
OPENROAD ?= openroad

delay-cells-access:
	@mkdir -p $(DELAY_CELLS_DIR)
	@for level in $(DELAY_CELLS_LEVELS); do \
		rm -f $(DELAY_CELLS_DIR)/$${level}_access.tsv; \
		FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) RESULTS=$(CHECK_LAYOUT)/$$level LEVEL=$$level \
			DESIGN=switch_$$level STAGE=$(CHECK_STAGE) TABLE=$(DELAY_CELLS_DIR)/$${level}_access.tsv \
			$(OPENROAD) -no_init -exit checks/delay_cells/pin_access.tcl > $(DELAY_CELLS_DIR)/$${level}_access.log 2>&1 \
			|| tail -n 5 $(DELAY_CELLS_DIR)/$${level}_access.log; \
	done
	python3 checks/delay_cells/judge.py $(DELAY_CELLS_DIR) --levels $(DELAY_CELLS_LEVELS) --access \
		--report $(DELAY_CELLS_DIR)/access.rpt

# The judge must fail on a slew limit below the measured slews, on a listing
# cut short, on a router report that names a delay cell, on a missing
# sign-off report and on a delay-cell pin without access. It reads the
# listings of delay-cells.
DELAY_CELLS_FAULT_DIR := $(DELAY_CELLS_DIR)-faults

delay-cells-fault:
	@rm -rf $(DELAY_CELLS_FAULT_DIR)
	@mkdir -p $(DELAY_CELLS_FAULT_DIR)/cut $(DELAY_CELLS_FAULT_DIR)/layout/tile
	$(call delay_cells_judge,$(DELAY_CELLS_DIR),tile,$(CHECK_LAYOUT)) --runs func_ss --signoff $(DELAY_CELLS_SIGNOFF) --max-transition 10 \
		--pending /dev/null > $(DELAY_CELLS_FAULT_DIR)/slew.log || true
	grep '^FAIL     delay-cells-tile-func-ss-slew: [1-9][0-9]* over' $(DELAY_CELLS_FAULT_DIR)/slew.log
	head -n 40 $(DELAY_CELLS_DIR)/tile_func_ss.cells > $(DELAY_CELLS_FAULT_DIR)/cut/tile_func_ss.cells
	$(call delay_cells_judge,$(DELAY_CELLS_FAULT_DIR)/cut,tile,$(CHECK_LAYOUT)) --runs func_ss --signoff $(DELAY_CELLS_SIGNOFF) --pending /dev/null > $(DELAY_CELLS_FAULT_DIR)/cut.log || true
	grep '^FAIL     delay-cells-tile-func-ss-listing: .*ends without its count' $(DELAY_CELLS_FAULT_DIR)/cut.log
	for stage in detail $(CHECK_STAGE); do \
		mkdir -p $(DELAY_CELLS_FAULT_DIR)/layout/tile/$$stage; \
		cp $(CHECK_LAYOUT)/tile/$$stage/*.log $(CHECK_LAYOUT)/tile/$$stage/drc.rpt $(DELAY_CELLS_FAULT_DIR)/layout/tile/$$stage/; \
	done
	awk -F '\t' '!/^#/ && $$1 != "name" { print "  violation type: Short srcs: inst:" $$1 "/Y"; exit }' \
		$(DELAY_CELLS_DIR)/tile_func_ss.cells >> $(DELAY_CELLS_FAULT_DIR)/layout/tile/$(CHECK_STAGE)/drc.rpt
	$(call delay_cells_judge,$(DELAY_CELLS_DIR),tile,$(DELAY_CELLS_FAULT_DIR)/layout) --runs func_ss --signoff $(DELAY_CELLS_SIGNOFF) --pending /dev/null > $(DELAY_CELLS_FAULT_DIR)/router.log || true
	grep '^FAIL     delay-cells-tile-router: [1-9][0-9]* lines' $(DELAY_CELLS_FAULT_DIR)/router.log
	$(call delay_cells_judge,$(DELAY_CELLS_DIR),tile,$(CHECK_LAYOUT)) --runs func_ss --signoff $(DELAY_CELLS_FAULT_DIR)/no-signoff --pending /dev/null \
		> $(DELAY_CELLS_FAULT_DIR)/signoff.log || true
	grep '^FAIL     delay-cells-tile-signoff: .*report.json is missing' $(DELAY_CELLS_FAULT_DIR)/signoff.log
	printf 'HB1xp67_ASAP7_75t_L\t1\t2\t1\t1\n# masters 1\n' > $(DELAY_CELLS_FAULT_DIR)/tile_access.tsv
	python3 checks/delay_cells/judge.py $(DELAY_CELLS_FAULT_DIR) --levels tile --access --pending /dev/null \
		> $(DELAY_CELLS_FAULT_DIR)/access.log || true
	grep '^FAIL     delay-cells-tile-access: 1 of 2 pins' $(DELAY_CELLS_FAULT_DIR)/access.log
	@echo "the delay cells' judge failed on each bad input"

.PHONY: delay-cells delay-cells-access delay-cells-fault
