# Physical flow

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Kit views at the slow corner, from the platform that sign-off reads
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# SRAM abstracts from the platform where it has them, else from the kit
sram_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))

# Take SRAM timing from the kit, because the platform's copies limit A_DOUT to 6.4e-14 pF and repair would
# then put a buffer in front of every capture flop
sram_slow_lib = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib

# Path partition
PATH_DIR ?= $(BUILD)/ics_path
PATH_NETLIST ?= $(PATH_DIR)/synth.v
PATH_SDC ?= constraints/ics_path.func.sdc
PATH_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist
path_lefs = $(foreach sram,$(PATH_SRAMS),$(call sram_lef,$(sram)))
path_libs = $(CELL_SLOW_LIB) $(foreach sram,$(PATH_SRAMS),$(call sram_slow_lib,$(sram)))
path_env = DESIGN=ics_path DESIGN_DIR=flow/ics_path OUT=$(PATH_DIR) NETLIST=$(PATH_NETLIST) SDC=$(PATH_SDC) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(path_lefs)" LIBS="$(path_libs)" RC_FILE=$(RC_FILE)

path_common = flow/flow.mk flow/common/setup.tcl flow/common/reports.tcl flow/ics_path/settings.tcl
path_floorplan_inputs = $(PATH_NETLIST) $(PATH_SDC) constraints/ics_path.views.sdc $(path_common) flow/ics_path/floorplan.tcl \
	flow/ics_path/macros.tcl flow/ics_path/pins.tcl flow/ics_path/pdn.tcl flow/common/scan_swap.tcl
path_place_inputs = $(PATH_DIR)/floorplan.stamp $(path_common) flow/common/place.tcl flow/common/spares.tcl \
	flow/ics_path/spares.tcl flow/common/scan_stitch.tcl

.PHONY: floorplan-path place-path
floorplan-path: $(PATH_DIR)/2_floorplan.odb $(PATH_DIR)/2_floorplan.def
place-path: $(PATH_DIR)/3_place.odb $(PATH_DIR)/3_place.def $(PATH_DIR)/3_place.png

# Each stage reruns only when its stamp changes
$(PATH_DIR)/floorplan.stamp: $(PATH_NETLIST) FORCE
	$(call content_stamp,$(path_floorplan_inputs),$(PNR_RUN) $(path_env))

$(PATH_DIR)/place.stamp: $(PATH_DIR)/floorplan.stamp FORCE
	$(call content_stamp,$(path_place_inputs),$(PNR_RUN) $(path_env))

$(PATH_DIR)/2_floorplan.odb: $(PATH_DIR)/floorplan.stamp
	@mkdir -p $(PATH_DIR)/logs
	$(path_env) $(PNR_RUN) -log $(PATH_DIR)/logs/2_floorplan.log flow/ics_path/floorplan.tcl

$(PATH_DIR)/2_floorplan.def: $(PATH_DIR)/2_floorplan.odb flow/common/def.tcl
	ODB=$< DEF=$@ $(PNR_RUN) flow/common/def.tcl

$(PATH_DIR)/3_place.odb $(PATH_DIR)/3_place.def $(PATH_DIR)/3_place.v &: $(PATH_DIR)/place.stamp $(PATH_DIR)/2_floorplan.odb
	$(path_env) $(PNR_RUN) -log $(PATH_DIR)/logs/3_place.log flow/common/place.tcl

$(PATH_DIR)/3_place.png: $(PATH_DIR)/3_place.def flow/common/picture.tcl
	DEF=$< PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(path_lefs)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) flow/common/picture.tcl

include flow/ics_top/top.mk
include flow/route.mk
