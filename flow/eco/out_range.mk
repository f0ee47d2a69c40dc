# Release 2.1: the range flags as a metal-only ECO on the release 2.0 top database

OUT_RANGE_START := $(TOP_DIR)/final.odb
OUT_RANGE_GATES := eco/out_range/gates.txt
out_range_env = $(subst OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST),OUT=$(OUT_RANGE_DIR) NETLIST=$(OUT_RANGE_NETLIST),$(top_route_env)) \
	START_ODB=$(OUT_RANGE_START) GATES=$(OUT_RANGE_GATES)
out_range_inputs = $(top_route_inputs) $(PNR_HOOKS) flow/eco/out_range.mk

# Start only from the base layers of release 2.0: both levels' GDS and DEF must carry the record's checksums
$(OUT_RANGE_DIR)/base_layers.txt: $(TOP_DIR)/final.gds $(TOP_DIR)/final.def $(PATH_DIR)/final.gds $(PATH_DIR)/final.def \
		$(BASE_LAYERS)
	@mkdir -p $(@D)
	cd $(BUILD) && sha256sum --strict --check $(abspath $(BASE_LAYERS)) > $(abspath $@).new
	mv $@.new $@

# Before any change, give each gate of the list with the spare that it takes, how far it lies from what it joins and
# the free Via1 sites of each pin in the release 2.0 database, and stop on a pin without one
$(OUT_RANGE_DIR)/gates.rpt: $(OUT_RANGE_DIR)/base_layers.txt $(OUT_RANGE_START) $(OUT_RANGE_GATES) flow/eco/pin_access.tcl
	@mkdir -p $(OUT_RANGE_DIR)/logs
	$(out_range_env) REPORT=$@.new $(PNR_RUN) -log $(OUT_RANGE_DIR)/logs/gates.log flow/eco/pin_access.tcl
	mv $@.new $@

# See the access check stop on a gate list with four blocked pins
.PHONY: check-eco-access-selftest
check-eco-access-selftest: $(OUT_RANGE_DIR)/base_layers.txt
	@mkdir -p $(OUT_RANGE_DIR)/selftest
	if $(subst GATES=$(OUT_RANGE_GATES),GATES=eco/out_range/tests/blocked_gates.txt,$(out_range_env)) \
		REPORT=$(OUT_RANGE_DIR)/selftest/blocked_gates.rpt $(PNR_RUN) -log $(OUT_RANGE_DIR)/selftest/blocked_gates.log \
		flow/eco/pin_access.tcl; then echo "access self-test: FAIL, the blocked gate list passed" >&2; exit 1; fi
	grep -q "^4 pins without a free Via1 site" $(OUT_RANGE_DIR)/selftest/blocked_gates.rpt
	@echo "access self-test: PASS, the check stops on the four blocked pins"

# Connect the spare cells and revision_0 as the gate list says, on the signed-off database
$(OUT_RANGE_DIR)/edit.stamp: $(OUT_RANGE_DIR)/gates.rpt $(OUT_RANGE_START) FORCE
	$(call content_stamp,$(OUT_RANGE_GATES) $(OUT_RANGE_START) $(out_range_inputs) flow/eco/connect.tcl,$(PNR_RUN) $(out_range_env))

$(OUT_RANGE_DIR)/7_1_edit.odb: $(OUT_RANGE_DIR)/edit.stamp
	@mkdir -p $(OUT_RANGE_DIR)/logs
	$(out_range_env) $(PNR_RUN) -log $(OUT_RANGE_DIR)/logs/7_1_edit.log flow/eco/connect.tcl

# Route the touched nets in detail, in a session of their own with every other net held as obstructions, then splice
# them into the edited design. Each pass that leaves markers releases the held nets that they name, up to
# OUT_RANGE_ROUTE_PASSES passes.
OUT_RANGE_ROUTE_PASSES ?= 4
$(OUT_RANGE_DIR)/route.stamp: $(OUT_RANGE_DIR)/7_1_edit.odb FORCE
	$(call content_stamp,$(OUT_RANGE_DIR)/7_1_edit.odb $(out_range_inputs) flow/eco/route.tcl flow/eco/splice_routes.py \
		flow/eco/route_join.tcl,$(PNR_RUN) $(out_range_env) passes $(OUT_RANGE_ROUTE_PASSES))

$(OUT_RANGE_DIR)/6_1_fill.odb: $(OUT_RANGE_DIR)/route.stamp
	rm -f $(OUT_RANGE_DIR)/7_2_released.txt $(OUT_RANGE_DIR)/logs/7_2_touched_*.log
	for pass in $$(seq $(OUT_RANGE_ROUTE_PASSES)); do \
		$(out_range_env) $(PNR_RUN) -log $(OUT_RANGE_DIR)/logs/7_2_touched_$$pass.log flow/eco/route.tcl && break; \
		test $$pass -lt $(OUT_RANGE_ROUTE_PASSES) || { echo "eco route: no clean route in $$pass passes" >&2; exit 1; }; \
	done
	python3 flow/eco/splice_routes.py --base $(OUT_RANGE_DIR)/7_1_edit.def --routed $(OUT_RANGE_DIR)/7_2_touched.def \
		--nets $(OUT_RANGE_DIR)/7_2_nets.txt --out $(OUT_RANGE_DIR)/7_2_route.def
	$(out_range_env) $(PNR_RUN) -log $(OUT_RANGE_DIR)/logs/7_2_route.log flow/eco/route_join.tcl

# Final outputs as for the top
$(OUT_RANGE_DIR)/final.stamp: $(OUT_RANGE_DIR)/6_1_fill.odb FORCE
	$(call content_stamp,$(OUT_RANGE_DIR)/6_1_fill.odb $(out_range_inputs) flow/common/final.tcl,$(PNR_RUN) $(out_range_env))

$(OUT_RANGE_DIR)/final.odb: $(OUT_RANGE_DIR)/final.stamp
	$(out_range_env) $(PNR_RUN) -log $(OUT_RANGE_DIR)/logs/final.log flow/common/final.tcl

$(OUT_RANGE_DIR)/final.def $(OUT_RANGE_DIR)/final.v $(OUT_RANGE_DIR)/final.spef $(OUT_RANGE_DIR)/final.slow.spef \
	$(OUT_RANGE_DIR)/final.fast.spef: $(OUT_RANGE_DIR)/final.odb

$(OUT_RANGE_DIR)/final_unmerged.gds: $(OUT_RANGE_DIR)/final.def flow/common/gds.py
	rm -f $@
	$(KLAYOUT) -zz -rd def=$< -rd out=$@ -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(top_lefs)" \
		-rd gds="$(CELL_GDS) $(top_gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)|^ics_path$$' -r flow/common/gds.py
	@test -s $@ || { echo "gds: $@ was not written" >&2; exit 1; }

$(OUT_RANGE_DIR)/final.gds: $(OUT_RANGE_DIR)/final_unmerged.gds $(PATH_DIR)/final.gds flow/ics_top/merge_partition.py
	rm -f $@
	$(KLAYOUT) -zz -rd top=$< -rd partition=$(PATH_DIR)/final.gds -rd cell=ics_path -rd out=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/ics_top/merge_partition.py
	@test -s $@ || { echo "gds: $@ was not written" >&2; exit 1; }

$(OUT_RANGE_DIR)/final.png: $(OUT_RANGE_DIR)/final.def flow/common/picture.tcl
	DEF=$< PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(top_lefs)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) flow/common/picture.tcl

# The change keeps every scan connection, so the chains are those of release 2.0; the scan shift check simulates them
# through the ECO's netlist
$(OUT_RANGE_DIR)/scan_chains.txt: $(TOP_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Picture of the change in the middle column: the new nets in red, the other nets routed again in blue, the cells
# of the gate list in yellow and the blocks outlined
OUT_RANGE_PICTURE_CELLS = ^(spare_(005|017|018|019|025|027|032)_|revision_0\.|_17446_$$|u_registers\.acc_rdata\[[78]\])
.PHONY: eco-picture
eco-picture: $(OUT_RANGE_DIR)/final.def flow/eco/eco_picture.py
	$(KLAYOUT) -zz -rd def=$< -rd nets=$(OUT_RANGE_DIR)/7_2_nets.txt -rd new_nets='^out_range_' \
		-rd blocks='^(ics_path|RM_IHPSG13_[12]P_)' -rd cells='$(OUT_RANGE_PICTURE_CELLS)' \
		-rd lefs="$(CELL_LEF) $(top_lefs)" -rd area="760 640 1600 1620" -rd width=800 \
		-rd out=doc/images/ics_top_out_range_eco.png -r flow/eco/eco_picture.py
	@test -s doc/images/ics_top_out_range_eco.png

.PHONY: edit-out-range final-out-range
edit-out-range: $(OUT_RANGE_DIR)/7_1_edit.odb
final-out-range: $(OUT_RANGE_DIR)/final.odb $(OUT_RANGE_DIR)/final.gds $(OUT_RANGE_DIR)/final.png \
	$(OUT_RANGE_DIR)/scan_chains.txt
