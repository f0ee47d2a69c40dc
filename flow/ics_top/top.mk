# Canceller top flow, with the partition's views

TOP_DIR ?= $(BUILD)/ics_top
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC ?= constraints/ics_top.func.sdc
PATH_VIEWS_SDC ?= constraints/ics_path.views.sdc
VIEW_DIR = $(PATH_DIR)/views
VIEW_LEF = $(VIEW_DIR)/ics_path.lef

# Partition views, one corner a session
view_corners = slow typ fast
view_cells_slow = sg13g2_stdcell_slow_1p08V_125C
view_cells_typ = sg13g2_stdcell_typ_1p20V_25C
view_cells_fast = sg13g2_stdcell_fast_1p32V_m40C
view_srams_slow = slow_1p08V_125C
view_srams_typ = typ_1p20V_25C
view_srams_fast = fast_1p32V_m55C
view_libs = $(PLATFORM_DIR)/lib/$(view_cells_$(1)).lib $(foreach sram,$(PATH_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(view_srams_$(1)).lib)
view_env = DESIGN=ics_path DESIGN_DIR=flow/ics_path OUT=$(PATH_DIR) STAGE=3_place RC_FILE=$(RC_FILE)
view_files = $(VIEW_LEF) $(foreach corner,$(view_corners),$(VIEW_DIR)/ics_path_$(corner).lib)

.PHONY: views-path
views-path: $(view_files)

$(VIEW_DIR)/views.stamp: $(PATH_DIR)/place.stamp FORCE
	$(call content_stamp,$(PATH_DIR)/place.stamp $(PATH_VIEWS_SDC) $(PATH_SDC) flow/common/abstract.tcl flow/common/setup.tcl \
		$(foreach corner,$(view_corners),$(call view_libs,$(corner))),$(PNR_RUN) $(view_env))

$(VIEW_LEF): $(VIEW_DIR)/views.stamp $(PATH_DIR)/3_place.odb
	$(view_env) VIEW=lef LIBS= $(PNR_RUN) -log $(PATH_DIR)/logs/views_lef.log flow/common/abstract.tcl

$(VIEW_DIR)/ics_path_%.lib: $(VIEW_DIR)/views.stamp $(PATH_DIR)/3_place.odb
	$(view_env) VIEW=$* SDC=$(PATH_VIEWS_SDC) LIBS="$(call view_libs,$*)" $(PNR_RUN) -log $(PATH_DIR)/logs/views_$*.log \
		flow/common/abstract.tcl

# Top inputs: its SRAMs at the slow corner and the partition by its views
TOP_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
top_lefs = $(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(VIEW_LEF)
top_libs = $(CELL_SLOW_LIB) $(foreach sram,$(TOP_SRAMS),$(call sram_slow_lib,$(sram))) $(VIEW_DIR)/ics_path_slow.lib
top_env = DESIGN=ics_top DESIGN_DIR=flow/ics_top OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(top_lefs)" LIBS="$(top_libs)" RC_FILE=$(RC_FILE)

top_common = flow/flow.mk flow/ics_top/top.mk flow/common/setup.tcl flow/common/reports.tcl flow/ics_top/settings.tcl
top_floorplan_inputs = $(TOP_NETLIST) $(TOP_SDC) constraints/ics_top.views.sdc $(view_files) $(top_common) flow/ics_top/floorplan.tcl \
	flow/ics_top/macros.tcl flow/ics_top/pins.tcl flow/ics_top/pin_places.tcl flow/ics_top/pdn.tcl flow/common/scan_swap.tcl
top_place_inputs = $(TOP_DIR)/floorplan.stamp $(top_common) flow/common/place.tcl flow/common/spares.tcl \
	flow/ics_top/spares.tcl flow/common/scan_stitch.tcl

.PHONY: floorplan-top place-top flat-timing-place
floorplan-top: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def $(TOP_DIR)/2_floorplan.png
place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.png

# Each stage reruns only when its stamp changes. The views come first, so that synthesis can time the partition by them.
$(TOP_DIR)/floorplan.stamp: $(view_files) $(TOP_NETLIST) FORCE
	$(call content_stamp,$(top_floorplan_inputs),$(PNR_RUN) $(top_env))

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call content_stamp,$(top_place_inputs),$(PNR_RUN) $(top_env))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@mkdir -p $(TOP_DIR)/logs
	$(top_env) $(PNR_RUN) -log $(TOP_DIR)/logs/2_floorplan.log flow/ics_top/floorplan.tcl

$(TOP_DIR)/2_floorplan.def: $(TOP_DIR)/2_floorplan.odb flow/common/def.tcl
	ODB=$< DEF=$@ $(PNR_RUN) flow/common/def.tcl

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v &: $(TOP_DIR)/place.stamp $(TOP_DIR)/2_floorplan.odb
	$(top_env) $(PNR_RUN) -log $(TOP_DIR)/logs/3_place.log flow/common/place.tcl

$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/common/picture.tcl
	DEF=$< PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(top_lefs)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) flow/common/picture.tcl

# Flat timing at placement, from each level's placed netlist and estimated parasitics
FLAT_REPORT = $(TOP_DIR)/reports/flat_place.rpt
flat_libs = $(CELL_SLOW_LIB) $(foreach sram,$(TOP_SRAMS) $(PATH_SRAMS),$(call sram_slow_lib,$(sram)))

flat-timing-place: $(FLAT_REPORT)

$(VIEW_DIR)/ics_path.v $(VIEW_DIR)/ics_path.spef &: $(VIEW_DIR)/views.stamp $(PATH_DIR)/3_place.odb
	$(view_env) VIEW=netlist SDC=$(PATH_SDC) LIBS="$(path_libs)" $(PNR_RUN) -log $(PATH_DIR)/logs/views_netlist.log \
		flow/common/abstract.tcl

$(TOP_DIR)/views/ics_top.v $(TOP_DIR)/views/ics_top.spef &: $(TOP_DIR)/3_place.odb flow/common/abstract.tcl
	$(top_env) STAGE=3_place VIEW=netlist $(PNR_RUN) -log $(TOP_DIR)/logs/views_netlist.log flow/common/abstract.tcl

$(FLAT_REPORT): $(TOP_DIR)/views/ics_top.v $(TOP_DIR)/views/ics_top.spef $(VIEW_DIR)/ics_path.v $(VIEW_DIR)/ics_path.spef \
		$(TOP_SDC) constraints/ics_top.views.sdc flow/common/flat_timing.tcl flow/common/setup.tcl
	DESIGN=ics_top DESIGN_DIR=flow/ics_top OUT=$(TOP_DIR) PARTITION=ics_path TOP_VIEWS=$(TOP_DIR)/views \
		PARTITION_VIEWS=$(VIEW_DIR) SDC=$(TOP_SDC) LIBS="$(flat_libs)" REPORT=$@ \
		$(PNR_RUN) -log $(TOP_DIR)/logs/flat_place.log flow/common/flat_timing.tcl

# Stages after placement. The clock tree is the top's own, with its trunk and H to the partitions. The other stages
# are the common ones. $1 stage, $2 script, $3 stage before, $4 inputs beside the script.
top_fast_libs = $(CELL_FAST_LIB) $(foreach sram,$(TOP_SRAMS),$(call sram_fast_lib,$(sram))) $(VIEW_DIR)/ics_path_fast.lib
top_route_env = $(top_env) FAST_LIBS="$(top_fast_libs)" RCX_RULES=$(RCX_RULES) ECO_PARASITICS=$(ECO_PARASITICS) FILL_INPUT=5_4_eco
top_route_inputs = $(top_common) $(view_files) flow/route.mk flow/common/parasitics.tcl

define top_stage
$(TOP_DIR)/$1.stamp: $(TOP_DIR)/$3.odb FORCE
	$$(call content_stamp,$(TOP_DIR)/$3.odb $$(top_route_inputs) $$(PNR_HOOKS) $2 $4,$$(PNR_RUN) $$(top_route_env))

$(TOP_DIR)/$1.odb: $(TOP_DIR)/$1.stamp
	@mkdir -p $(TOP_DIR)/logs
	$$(top_route_env) $$(PNR_RUN) -log $(TOP_DIR)/logs/$1.log $2
endef

top_clock_scripts = flow/ics_top/clock_trunk.tcl flow/ics_top/clock_spread.tcl flow/ics_top/clock_balance.tcl flow/ics_top/partition_antennas.tcl
$(eval $(call top_stage,4_1_cts,flow/ics_top/cts.tcl,3_place,$(top_clock_scripts)))
$(eval $(call top_stage,4_2_repair,flow/common/repair.tcl,4_1_cts))
$(eval $(call top_stage,5_1_grt,flow/common/global_route.tcl,4_2_repair))
$(eval $(call top_stage,5_2_route,flow/common/detail_route.tcl,5_1_grt))
$(eval $(call top_stage,5_3_eco,flow/common/eco.tcl,5_2_route,$$(wildcard $$(ECO_PARASITICS)/*.spef)))
$(eval $(call top_stage,5_4_eco,flow/common/eco_again.tcl,5_3_eco,flow/common/eco.tcl))
$(eval $(call top_stage,6_1_fill,flow/common/fill.tcl,5_4_eco))
$(eval $(call top_stage,final,flow/common/final.tcl,6_1_fill))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# Stream the top with the kit's cells and SRAMs, the partition as an empty cell, then fill that cell from the
# partition's own GDS
top_gds = $(foreach sram,$(TOP_SRAMS),$(call sram_gds,$(sram)))

$(TOP_DIR)/final_unmerged.gds: $(TOP_DIR)/final.def flow/common/gds.py
	rm -f $@
	$(KLAYOUT) -zz -rd def=$< -rd out=$@ -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(top_lefs)" \
		-rd gds="$(CELL_GDS) $(top_gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)|^ics_path$$' -r flow/common/gds.py
	@test -s $@ || { echo "gds: $@ was not written" >&2; exit 1; }

$(TOP_DIR)/final.gds: $(TOP_DIR)/final_unmerged.gds $(PATH_DIR)/final.gds flow/ics_top/merge_partition.py
	rm -f $@
	$(KLAYOUT) -zz -rd top=$< -rd partition=$(PATH_DIR)/final.gds -rd cell=ics_path -rd out=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/ics_top/merge_partition.py
	@test -s $@ || { echo "gds: $@ was not written" >&2; exit 1; }

.PHONY: cts-top route-top final-top
cts-top: $(TOP_DIR)/4_2_repair.odb
route-top: $(TOP_DIR)/5_2_route.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
