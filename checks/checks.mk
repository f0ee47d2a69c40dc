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
