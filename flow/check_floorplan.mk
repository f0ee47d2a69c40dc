# Floorplan and scan checks

BUILD ?= build
PATH_DIR ?= $(BUILD)/ics_path
TOP_DIR ?= $(BUILD)/ics_top
VIEW_LEF ?= $(PATH_DIR)/views/ics_path.lef

FLOORPLAN_CHECK = python3 flow/check_floorplan.py
path_check_inputs = ics_path --settings flow/ics_path/settings.tcl --floorplan $(PATH_DIR)/2_floorplan.def \
	--placed $(PATH_DIR)/3_place.def --chains $(PATH_DIR)/scan_chains.txt

.PHONY: check-floorplan-path check-floorplan-top check-floorplan-selftest check-floorplan-final

# Hold each placed level to its floorplan and scan targets
check-floorplan-path: $(PATH_DIR)/2_floorplan.def $(PATH_DIR)/3_place.def
	$(FLOORPLAN_CHECK) $(path_check_inputs)

check-floorplan-top: $(TOP_DIR)/3_place.def $(VIEW_LEF)
	$(FLOORPLAN_CHECK) ics_top --settings flow/ics_top/settings.tcl --placed $(TOP_DIR)/3_place.def \
		--chains $(TOP_DIR)/scan_chains.txt --lef $(VIEW_LEF)

# Show that the check catches a moved pin, a flipped SRAM and a lost chain in copies of the placed partition
check-floorplan-selftest: $(PATH_DIR)/2_floorplan.def $(PATH_DIR)/3_place.def
	$(FLOORPLAN_CHECK) $(path_check_inputs) --selftest $(PATH_DIR)/selftest

# Hold the routed levels to the same targets
check-floorplan-final: $(PATH_DIR)/2_floorplan.def $(PATH_DIR)/final.def $(CHECK_TOP_DIR)/final.def $(VIEW_LEF)
	$(FLOORPLAN_CHECK) ics_path --settings flow/ics_path/settings.tcl --floorplan $(PATH_DIR)/2_floorplan.def \
		--placed $(PATH_DIR)/final.def --chains $(PATH_DIR)/scan_chains.txt
	$(FLOORPLAN_CHECK) ics_top --settings flow/ics_top/settings.tcl --placed $(CHECK_TOP_DIR)/final.def \
		--chains $(CHECK_TOP_DIR)/scan_chains.txt --lef $(VIEW_LEF)
