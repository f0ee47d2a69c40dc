# Checks that sign-off does not make

STAGE ?= place
CHECK_DIR = $(BUILD)/checks/$(STAGE)$(CHECK_SUFFIX)
CHECK_TIMEOUT ?= 1800
SIGNOFF_DIR ?= $(BUILD)/signoff

# Clock limits of the statement of work
CLOCK_INSERTION_NS = 4.6
CLOCK_SKEW_NS = 0.7

# Scan shift at the tester's 25 MHz
SCAN_PERIOD_NS = 40

# Liberty of every cell and SRAM of both levels, at each corner that flat timing reads
check_srams = $(TOP_SRAMS) $(PATH_SRAMS)
check_libs_slow = $(CELL_SLOW_LIB) $(foreach sram,$(check_srams),$(call sram_slow_lib,$(sram)))
check_libs_fast = $(CELL_FAST_LIB) $(foreach sram,$(check_srams),$(call sram_fast_lib,$(sram)))
check_top_libs = $(CELL_SLOW_LIB) $(foreach sram,$(TOP_SRAMS),$(call sram_slow_lib,$(sram)))
signoff_corner_slow = slow_1p08V_125C
signoff_corner_fast = fast_1p32V_m40C

# At placement the checks estimate parasitics from each placed database, in a session that also writes the netlist,
# so that names agree. Once routed, they read sign-off's layout netlist beside its extracted parasitics.
ifeq ($(STAGE),final)
check_top_netlist = $(SIGNOFF_DIR)/$(TOP_CONFIG)/layout/final.v
check_path_netlist = $(SIGNOFF_DIR)/ics_path/layout/final.v
check_top_spef = $(SIGNOFF_DIR)/$(TOP_CONFIG)/parasitics/$(signoff_corner_$1).spef
check_path_spef = $(SIGNOFF_DIR)/ics_path/parasitics/$(signoff_corner_$1).spef
sim_top_netlist = $(CHECK_TOP_DIR)/final.v
sim_path_netlist = $(PATH_DIR)/final.v
check_top_def = $(CHECK_TOP_DIR)/final.def
else
check_top_netlist = $(CHECK_DIR)/placed/ics_top.v
check_path_netlist = $(CHECK_DIR)/placed/ics_path.v
check_top_spef = $(CHECK_DIR)/placed/ics_top.spef
check_path_spef = $(CHECK_DIR)/placed/ics_path.spef
sim_top_netlist = $(TOP_DIR)/3_place.v
sim_path_netlist = $(PATH_DIR)/3_place.v
check_top_def = $(TOP_DIR)/3_place.def
endif

check_stage = $(if $(filter place final,$(STAGE)),,$(error STAGE is place or final, not $(STAGE)))
check_env = DESIGN=ics_top PARTITION=ics_path STAGE=$(STAGE) SDC=$(TOP_SDC) TOP_NETLIST=$(check_top_netlist) \
	PARTITION_NETLIST=$(check_path_netlist)
check_pnr = timeout $(CHECK_TIMEOUT) $(PNR_RUN)

.PHONY: check-flat-timing check-clock check-scan-shift check-xprop check-placed-parasitics

# Write each placed level's netlist and estimated parasitics
check-placed-parasitics:
	$(check_stage)
	@mkdir -p $(CHECK_DIR)/placed
	$(if $(filter place,$(STAGE)),ODB=$(PATH_DIR)/3_place.odb STEM=$(CHECK_DIR)/placed/ics_path RC_FILE=$(RC_FILE) \
		LIBS="$(path_libs)" $(check_pnr) -log $(CHECK_DIR)/placed/ics_path.log checks/placed_parasitics.tcl)
	$(if $(filter place,$(STAGE)),ODB=$(TOP_DIR)/3_place.odb STEM=$(CHECK_DIR)/placed/ics_top RC_FILE=$(RC_FILE) \
		LIBS="$(check_top_libs)" $(check_pnr) -log $(CHECK_DIR)/placed/ics_top.log checks/placed_parasitics.tcl)

# Time both levels flat at the slow and the fast corner, and fail after both if either fails
check-flat-timing: check-placed-parasitics
	status=0; $(foreach corner,slow fast,$(check_env) CORNER=$(corner) LIBS="$(check_libs_$(corner))" \
		TOP_SPEF=$(call check_top_spef,$(corner)) PARTITION_SPEF=$(call check_path_spef,$(corner)) \
		REPORT=$(CHECK_DIR)/flat_timing_$(corner).rpt \
		$(check_pnr) -log $(CHECK_DIR)/flat_timing_$(corner).log checks/flat_timing.tcl || status=1;) exit $$status

# Measure the clock's insertion and skew over both levels, then the trunk's rule in the top's layout
check-clock: check-placed-parasitics
	$(check_env) CLOCK_PORT=clk INSERTION_LIMIT=$(CLOCK_INSERTION_NS) SKEW_LIMIT=$(CLOCK_SKEW_NS) \
		LIBS="$(check_libs_slow)" TOP_SPEF=$(call check_top_spef,slow) PARTITION_SPEF=$(call check_path_spef,slow) \
		REPORT=$(CHECK_DIR)/clock_tree.rpt $(check_pnr) -log $(CHECK_DIR)/clock_tree.log checks/clock_tree.tcl
	python3 checks/clock_trunk.py --def $(check_top_def) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
		--partition ics_path --partition-pin clk --clock-port clk --report $(CHECK_DIR)/clock_trunk.rpt

# Shift a pattern through every scan chain of the netlists
check-scan-shift:
	$(check_stage)
	python3 checks/scan_shift.py --top-netlist $(sim_top_netlist) --partition-netlist $(sim_path_netlist) \
		--top-chains $(CHECK_TOP_DIR)/scan_chains.txt --partition-chains $(PATH_DIR)/scan_chains.txt \
		--period-ns $(SCAN_PERIOD_NS) --simulator "$(SIM_RUN)" --work $(CHECK_DIR)/scan_shift --timeout $(CHECK_TIMEOUT)

# Look for unknown control outputs after reset, in the RTL and in the netlists
check-xprop:
	$(check_stage)
	python3 checks/xprop.py --rtl $(CHECK_TOP_RTL) --top-netlist $(sim_top_netlist) --partition-netlist $(sim_path_netlist) \
		--simulator "$(SIM_RUN)" --work $(CHECK_DIR)/xprop --timeout $(CHECK_TIMEOUT)

# Reset crossings of the top's gate netlist, between rst_n and presetn
RESET_CROSSINGS_NETLIST ?= $(CHECK_TOP_DIR)/final.v
RESET_CROSSINGS_DIR = $(BUILD)/checks/reset_crossings
RESET_CROSSINGS_OPTIONAL ?=
RESET_CROSSINGS_TESTS = checks/tests/reset_crossings
reset_crossings_check = python3 checks/reset_crossings.py --reset-port rst_n --reset-port presetn \
	--hold test_mode=0 --hold scan_en=0 --timeout $(CHECK_TIMEOUT)
reset_crossings_selftest = $(reset_crossings_check) --liberty $(CELL_SLOW_LIB) --allow $(RESET_CROSSINGS_TESTS)/allow.txt

.PHONY: check-reset-crossings check-reset-crossings-synth check-reset-crossings-selftest

# Classify every register by its reset, then follow each data input back to registers of the other reset
check-reset-crossings:
	$(reset_crossings_check) --netlist $(RESET_CROSSINGS_NETLIST) $(foreach lib,$(top_libs),--liberty $(lib)) \
		--block-reset ics_path:rst_n --block-scan ics_path:scan_in --allow checks/reset_crossings.txt \
		$(foreach pattern,$(RESET_CROSSINGS_OPTIONAL),--optional $(pattern)) \
		--report $(RESET_CROSSINGS_DIR)/ics_top$(CHECK_SUFFIX).$(basename $(notdir $(RESET_CROSSINGS_NETLIST))).rpt

# The same on the synthesized top, which CI builds
check-reset-crossings-synth: $(TOP_NETLIST)
	$(MAKE) --no-print-directory check-reset-crossings RESET_CROSSINGS_NETLIST=$(TOP_NETLIST)

# Fail on a flag of rst_n read into presetn registers, and pass once a view of rst_n clears the flag
check-reset-crossings-selftest:
	@mkdir -p $(RESET_CROSSINGS_DIR)/selftest
	if $(reset_crossings_selftest) --netlist $(RESET_CROSSINGS_TESTS)/bad.v --report $(RESET_CROSSINGS_DIR)/selftest/bad.rpt; \
		then echo "reset crossings self-test: FAIL, bad.v passed"; exit 1; fi
	grep -qx 'reset crossings: FAIL (1 crossings)' $(RESET_CROSSINGS_DIR)/selftest/bad.rpt || \
		{ echo "reset crossings self-test: FAIL, bad.v did not fail on exactly one crossing"; exit 1; }
	grep -q '^  u_apb.u_access_bus.done.* (async:rst_n) -> u_apb.u_slave.apb_pready.* (async:presetn), 1 gates' \
		$(RESET_CROSSINGS_DIR)/selftest/bad.rpt || \
		{ echo "reset crossings self-test: FAIL, bad.v did not report done into apb_pready"; exit 1; }
	$(reset_crossings_selftest) --netlist $(RESET_CROSSINGS_TESTS)/good.v --report $(RESET_CROSSINGS_DIR)/selftest/good.rpt || \
		{ echo "reset crossings self-test: FAIL, good.v did not pass"; exit 1; }
	@echo "reset crossings self-test: PASS"
