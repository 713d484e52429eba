# equivalence of the last netlist of each level's flow to the RTL
EQUIV_DIR = $(BUILD)/equiv
EQUIV_BLOCK_STAGE ?= eco
EQUIV_ROW_STAGE ?= route
# The checker shares its wall budget out among its searches. With 1200 s the
# center's search for a relation between the registers ended without an
# answer, and with 3000 s the center and the tile each proved in about 35 s.
EQUIV_WALL_S ?= 3000
EQUIV_RSS_GB ?= 5

EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
equiv_comma := ,
equiv_list = [$(subst $() ,$(equiv_comma) ,$(strip $(1)))]

EQUIV_TOP_tile := switch_tile
EQUIV_TOP_center := switch_center
EQUIV_TOP_row := switch_row
EQUIV_DATABASE_tile = $(BUILD)/layout/tile/$(EQUIV_BLOCK_STAGE)/layout.odb
EQUIV_DATABASE_center = $(BUILD)/layout/center/$(EQUIV_BLOCK_STAGE)/layout.odb
EQUIV_DATABASE_row = $(BUILD)/layout/row/$(EQUIV_ROW_STAGE)/layout.odb
EQUIV_CLOCKS_tile := core_clk
EQUIV_CLOCKS_center := core_clk noc_clk
EQUIV_CLOCKS_row := core_clk noc_clk

# The chains are stitched in layout, so the RTL ties scan_out low. Scan
# outputs leave both sides and scan_en is held low.
EQUIV_DROPPED_tile := scan_out
EQUIV_DROPPED_center := scan_out
EQUIV_JOB_tile := 'constants: {scan_en: 0}'
EQUIV_JOB_center := 'constants: {scan_en: 0}' 'control_rule: off'

# the row's netlist holds the blocks as macros, compared at their pins
EQUIV_BOXES_row := switch_tile switch_center

# $(call equiv_run,RUN,LEVEL,EDIT)
# A step that cannot run is written to RUN/failed and leaves the verdict a
# miss. The verdict's exit code is kept in RUN/verdict.status so that every
# level runs. EDIT names a variable that holds a command run on the netlist.
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/.
define equiv_run
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@test -f $(EQUIV_DATABASE_$(2)) || echo "no database $(EQUIV_DATABASE_$(2))" >> $(EQUIV_DIR)/$(1)/failed
	@test -n "$(strip $(EQUIV_LIBS))" || echo "no slow-corner libraries under $(FLOW_HOME)" >> $(EQUIV_DIR)/$(1)/failed

	@test -e $(EQUIV_DIR)/$(1)/failed || DATABASE=$(EQUIV_DATABASE_$(2)) NETLIST=$(EQUIV_DIR)/$(1)/in/netlist.v \
		DROP_PORTS="$(addsuffix *,$(EQUIV_DROPPED_$(2)))" $(PNR_RUN) flow/netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 \
		|| echo "netlist not written (netlist.log)" >> $(EQUIV_DIR)/$(1)/failed
	$(if $(3),@test -e $(EQUIV_DIR)/$(1)/failed || { $($(3)); } || echo "netlist not changed" >> $(EQUIV_DIR)/$(1)/failed)

	@test -e $(EQUIV_DIR)/$(1)/failed || $(SYNTH) ref --top $(EQUIV_TOP_$(2)) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --blackbox ,$(EQUIV_BOXES_$(2))) $(addprefix --remove-port ,$(EQUIV_DROPPED_$(2))) \
		--threads $(THREADS) --findings $(EQUIV_DIR)/$(1)/in/findings.txt -o $(EQUIV_DIR)/$(1)/in/reference.v \
		$(RTL_SOURCES) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
		|| echo "reference not written (reference.log)" >> $(EQUIV_DIR)/$(1)/failed

	@printf '%s\n' "input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: $(EQUIV_TOP_$(2))" \
		"verilog_design2_top: $(EQUIV_TOP_$(2))" \
		"liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
		"clock: $(call equiv_list,$(EQUIV_CLOCKS_$(2)))" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		$(EQUIV_JOB_$(2)) \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"budget_rss_gb: $(EQUIV_RSS_GB)" \
		"report_json: report.json" \
		"log_file: proof.log" > $(EQUIV_DIR)/$(1)/in/job.yaml

	@test -e $(EQUIV_DIR)/$(1)/failed || { start=$$SECONDS; cd $$(realpath $(EQUIV_DIR)/$(1)) && { \
		$(EQUIV_RUN) in/job.yaml > proof.out 2>&1; echo $$? > proof.status; }; \
		echo "$(1): proof ended in $$((SECONDS - start)) s, exit code $$(cat proof.status)"; }
	@python3 tools/equiv_verdict.py --key equiv_$(subst -,_,$(1)) --run $(EQUIV_DIR)/$(1) > $(EQUIV_DIR)/$(1)/verdict.txt; \
		echo $$? > $(EQUIV_DIR)/$(1)/verdict.status; cat $(EQUIV_DIR)/$(1)/verdict.txt
endef

EQUIV_LEVELS := tile center row

$(addprefix equiv-run-,$(EQUIV_LEVELS)): equiv-run-%:
	$(call equiv_run,$*,$*,)

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: equiv-run-%
	@exit $$(cat $(EQUIV_DIR)/$*/verdict.status)

equiv: $(addprefix equiv-run-,$(EQUIV_LEVELS))
	@failed=0; for level in $(EQUIV_LEVELS); do \
		test "$$(cat $(EQUIV_DIR)/$$level/verdict.status)" = 0 || { echo "equivalence of the $$level missed"; failed=1; }; \
	done; exit $$failed

# a copy of the tile netlist with its first RVT XOR2x2 made an XNOR2x2; its
# proof must fail
EQUIV_FAULT = $(EQUIV_DIR)/tile-fault
EQUIV_FAULT_EDIT = sed -i '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /w $(EQUIV_FAULT)/fault.txt' \
	$(EQUIV_FAULT)/in/netlist.v && test -s $(EQUIV_FAULT)/fault.txt

equiv-fault-run:
	$(call equiv_run,tile-fault,tile,EQUIV_FAULT_EDIT)

equiv-fault: equiv-fault-run
	@python3 tools/equiv_verdict.py --fault --key equiv_fault --run $(EQUIV_FAULT)

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-run-,$(EQUIV_LEVELS)) equiv-fault equiv-fault-run
