# Release reports of the final databases

REPORT_DIR = $(BUILD)/reports$(CHECK_SUFFIX)
REPORT_LEVELS = ics_path ics_top
report_config_ics_path = ics_path
report_config_ics_top = $(TOP_CONFIG)
REPORT_FINALS = $(foreach dir,$(PATH_DIR) $(CHECK_TOP_DIR),$(addprefix $(dir)/,final.odb final.def final.v final.gds))

# No report reads the merged top GDS, so a change of it alone does not make a sign-off run again
REPORT_UNREAD = $(CHECK_TOP_DIR)/final.gds

# The specification's supply, and its static drop limit for both levels at 1.25 times the workload
SUPPLY_VOLTS = 1.2
IR_LOAD = 1.25
IR_LIMIT_PCT = 2
IR_MAP_WIDTH = 1200
IR_MAP_HEIGHT = 520
IR_MAP_PNG ?= $(REPORT_DIR)/ir_drop_top.png

# The bench's memory test runs, as the design description names them
BIST_RUNS = bist bist_fault

REPORT_STEPS = em ir clock bist scan $(if $(filter-out ics_top,$(TOP_CONFIG)),eco)
REPORT_FILES = $(foreach level,$(REPORT_LEVELS),$(REPORT_DIR)/em_$(level).rpt) $(REPORT_DIR)/ir_drop.rpt \
	$(REPORT_DIR)/clock.rpt $(REPORT_DIR)/bist.rpt $(REPORT_DIR)/scan_shift.rpt

.PHONY: reports report-signoff report-eco $(addprefix report-,$(REPORT_STEPS))

# Bring the final databases and their sign-off runs up to date, then run every report even when one before it
# fails, and fail if any did. Each report-* target alone builds nothing and reads what stands in the build folder.
reports: report-signoff
	@failed=0; for step in $(REPORT_STEPS); do \
		echo "reports: $$step"; \
		if ! $(MAKE) --no-print-directory report-$$step; then echo "reports: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	mkdir -p $(REPORT_DIR); : > $(REPORT_DIR)/summary.txt; \
	for file in $(REPORT_FILES); do \
		grep -E '^[a-z ]+: (PASS|FAIL)' $$file >> $(REPORT_DIR)/summary.txt 2> /dev/null || \
			{ echo "reports: no verdict in $$file" >> $(REPORT_DIR)/summary.txt; failed=$$((failed + 1)); }; \
	done; \
	cat $(REPORT_DIR)/summary.txt; \
	echo "reports: $$failed steps failed, reports in $(REPORT_DIR)"; test $$failed -eq 0

# Make the whole sign-off of each level again where its run did not read the final databases as they stand
report-signoff: $(REPORT_FINALS)
	@mkdir -p $(REPORT_DIR)
	for config in $(foreach level,$(REPORT_LEVELS),$(report_config_$(level))); do \
		python3 checks/signoff_current.py --run $(SIGNOFF_DIR)/$$config --skip $(REPORT_UNREAD) || \
			$(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$$config || exit 1; \
		python3 checks/signoff_current.py --run $(SIGNOFF_DIR)/$$config --skip $(REPORT_UNREAD) || exit 1; \
	done

# Electromigration of each level, and the excerpt for a run record
report-em:
	@mkdir -p $(REPORT_DIR)
	status=0; for level in $(REPORT_LEVELS); do \
		$(MAKE) --no-print-directory check-em LEVEL=$$level EM_REPORT=$(REPORT_DIR)/em_$$level.rpt \
			EM_EXCERPT=$(REPORT_DIR)/em_$$level.excerpt EM_DIR=$(REPORT_DIR)/em_$$level || status=1; \
	done; \
	cat $(foreach level,$(REPORT_LEVELS),$(REPORT_DIR)/em_$(level).excerpt) \
		$(foreach level,$(REPORT_LEVELS),$(REPORT_DIR)/em_$(level)/drop.excerpt) > $(REPORT_DIR)/em_excerpt.txt; \
	cat $(REPORT_DIR)/em_excerpt.txt; exit $$status

# Static drop of each rail at both levels, and the top's drop map
report-ir:
	python3 checks/ir_drop.py $(foreach level,$(REPORT_LEVELS),--level $(level) $(SIGNOFF_DIR)/$(report_config_$(level)) \
		signoff/$(report_config_$(level)).toml) \
		--power-net VDD --ground-net VSS --supply-volts $(SUPPLY_VOLTS) --load $(IR_LOAD) --limit-pct $(IR_LIMIT_PCT) \
		--map-level ics_top --def $(SIGNOFF_DIR)/$(TOP_CONFIG)/layout/final.def --lef $(top_lefs) \
		--map $(REPORT_DIR)/ir_map.json --report $(REPORT_DIR)/ir_drop.rpt
	$(KLAYOUT) -zz -rd data=$(REPORT_DIR)/ir_map.json -rd out=$(IR_MAP_PNG) \
		-rd image_width=$(IR_MAP_WIDTH) -rd image_height=$(IR_MAP_HEIGHT) -r checks/ir_map.py
	@test -s $(IR_MAP_PNG)

# Clock insertion and skew from the clk port over both levels, and the trunk's rule in the routed top
report-clock:
	@mkdir -p $(REPORT_DIR)
	rm -f $(BUILD)/checks/final$(CHECK_SUFFIX)/clock_tree.rpt $(BUILD)/checks/final$(CHECK_SUFFIX)/clock_trunk.rpt
	status=0; $(MAKE) --no-print-directory check-clock STAGE=final 2>&1 | tee $(REPORT_DIR)/clock.log || status=1; \
	{ sed -n '1,10p' $(BUILD)/checks/final$(CHECK_SUFFIX)/clock_tree.rpt; cat $(BUILD)/checks/final$(CHECK_SUFFIX)/clock_trunk.rpt; \
		grep -oE 'clock( trunk)?: .*' $(REPORT_DIR)/clock.log; } > $(REPORT_DIR)/clock.rpt 2> /dev/null; exit $$status

# The bench's memory test runs on the routed netlists of both levels
report-bist:
	python3 checks/bench_netlist.py --design $(top_design_$(TOP_CONFIG)) --bench-list $(top_bench_list_$(TOP_CONFIG)) \
		--rtl $(CHECK_TOP_RTL) --top-netlist $(CHECK_TOP_DIR)/final.v --partition-netlist $(PATH_DIR)/final.v --runs $(BIST_RUNS) \
		--simulator "$(SIM_RUN)" --work $(REPORT_DIR)/bist --timeout $(CHECK_TIMEOUT) --report $(REPORT_DIR)/bist.rpt

# Scan shift through the eleven chains of the routed netlists
report-scan:
	@mkdir -p $(REPORT_DIR)
	$(MAKE) --no-print-directory check-scan-shift STAGE=final 2>&1 | tee $(REPORT_DIR)/scan_shift.rpt

# A metal-only ECO's top against release 2.0: slack, clock, cell counts and the worst ten setup and hold endpoints of
# each, timed flat from both sign-off runs
ECO_REPORT_DIR = $(REPORT_DIR)/eco
eco_endpoints = DESIGN=ics_top PARTITION=ics_path STAGE=final SDC=$(TOP_SDC) TOP_NETLIST=$(SIGNOFF_DIR)/$1/layout/final.v \
	PARTITION_NETLIST=$(SIGNOFF_DIR)/ics_path/layout/final.v CORNER=$2 LIBS="$(check_libs_$2)" COUNT=10 \
	TOP_SPEF=$(SIGNOFF_DIR)/$1/parasitics/$(signoff_corner_$2).spef \
	PARTITION_SPEF=$(SIGNOFF_DIR)/ics_path/parasitics/$(signoff_corner_$2).spef REPORT=$(ECO_REPORT_DIR)/$1.$2.rpt \
	$(check_pnr) -log $(ECO_REPORT_DIR)/$1.$2.log checks/eco_endpoints.tcl

report-eco:
	$(if $(filter-out ics_top,$(TOP_CONFIG)),,$(error report-eco compares an ECO's TOP_CONFIG with ics_top))
	@mkdir -p $(ECO_REPORT_DIR)
	$(foreach top,ics_top $(TOP_CONFIG),$(foreach corner,slow fast,$(call eco_endpoints,$(top),$(corner)) &&)) true
	python3 checks/eco_compare.py --before $(ECO_REPORT_DIR)/ics_top.slow.rpt $(ECO_REPORT_DIR)/ics_top.fast.rpt \
		--after $(ECO_REPORT_DIR)/$(TOP_CONFIG).slow.rpt $(ECO_REPORT_DIR)/$(TOP_CONFIG).fast.rpt \
		--clock-before $(BUILD)/checks/final/clock_tree.rpt --clock-after $(BUILD)/checks/final$(CHECK_SUFFIX)/clock_tree.rpt \
		--signoff-before $(SIGNOFF_DIR)/ics_top/report.json --signoff-after $(SIGNOFF_DIR)/$(TOP_CONFIG)/report.json \
		--start-name "release 2.0" --report $(REPORT_DIR)/eco.rpt
