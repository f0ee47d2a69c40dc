# Receive clip flags as an ECO on the release 1.0 top database

RX_CLIP_START := $(TOP_DIR)/final.odb
RX_CLIP_SCAN_OUT ?= scan_out[8]
RX_CLIP_SEED ?= 1
rx_clip_env = $(subst OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST),OUT=$(RX_CLIP_DIR) NETLIST=$(RX_CLIP_NETLIST),$(top_route_env)) \
	START_ODB=$(RX_CLIP_START) PATCH=$(RX_CLIP_DIR)/patch.tcl SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt \
	SCAN_OUT='$(RX_CLIP_SCAN_OUT)'
rx_clip_inputs = $(top_route_inputs) $(PNR_HOOKS) flow/eco/rx_clip.mk

# Take the difference between the routed release 1.0 netlist and the synthesized patched RTL
$(RX_CLIP_DIR)/patch.stamp: $(RX_CLIP_NETLIST) $(TOP_DIR)/final.v FORCE
	$(call content_stamp,$(RX_CLIP_NETLIST) $(TOP_DIR)/final.v flow/eco/netlist_diff.py $(CELL_SLOW_LIB),seed $(RX_CLIP_SEED))

$(RX_CLIP_DIR)/patch.json: $(RX_CLIP_DIR)/patch.stamp
	python3 flow/eco/netlist_diff.py --old $(TOP_DIR)/final.v --new $(RX_CLIP_NETLIST) --liberty $(CELL_SLOW_LIB) \
		--seed $(RX_CLIP_SEED) --out $@ --report $(RX_CLIP_DIR)/patch.rpt

$(RX_CLIP_DIR)/patch.tcl: $(RX_CLIP_DIR)/patch.json flow/eco/tcl_dict.py
	python3 flow/eco/tcl_dict.py $< $@

# Insert, place and globally route the new cells on the signed-off database
$(RX_CLIP_DIR)/edit.stamp: $(RX_CLIP_DIR)/patch.tcl $(RX_CLIP_START) FORCE
	$(call content_stamp,$(RX_CLIP_DIR)/patch.tcl $(RX_CLIP_START) $(TOP_DIR)/scan_chains.txt $(rx_clip_inputs) \
		flow/eco/edit.tcl,$(PNR_RUN) $(rx_clip_env))

$(RX_CLIP_DIR)/7_1_edit.odb: $(RX_CLIP_DIR)/edit.stamp
	@mkdir -p $(RX_CLIP_DIR)/logs
	$(rx_clip_env) $(PNR_RUN) -log $(RX_CLIP_DIR)/logs/7_1_edit.log flow/eco/edit.tcl

# Route the touched nets in detail and repair only what the change broke; the rows are filled already
# In a session of its own, with every other net held as obstructions, then spliced into the edited design
$(RX_CLIP_DIR)/route.stamp: $(RX_CLIP_DIR)/7_1_edit.odb FORCE
	$(call content_stamp,$(RX_CLIP_DIR)/7_1_edit.odb $(rx_clip_inputs) flow/eco/route.tcl flow/eco/splice_routes.py \
		flow/eco/route_join.tcl,$(PNR_RUN) $(rx_clip_env))

# Each pass that leaves markers releases the held nets that they name, up to RX_CLIP_ROUTE_PASSES passes
RX_CLIP_ROUTE_PASSES ?= 4
$(RX_CLIP_DIR)/6_1_fill.odb: $(RX_CLIP_DIR)/route.stamp
	rm -f $(RX_CLIP_DIR)/7_2_released.txt
	for pass in $$(seq $(RX_CLIP_ROUTE_PASSES)); do \
		$(rx_clip_env) $(PNR_RUN) -log $(RX_CLIP_DIR)/logs/7_2_touched_$$pass.log flow/eco/route.tcl && break; \
		test $$pass -lt $(RX_CLIP_ROUTE_PASSES) || { echo "eco route: no clean route in $$pass passes" >&2; exit 1; }; \
	done
	python3 flow/eco/splice_routes.py --base $(RX_CLIP_DIR)/7_1_edit.def --routed $(RX_CLIP_DIR)/7_2_touched.def \
		--nets $(RX_CLIP_DIR)/7_2_nets.txt --out $(RX_CLIP_DIR)/7_2_route.def
	$(rx_clip_env) $(PNR_RUN) -log $(RX_CLIP_DIR)/logs/7_2_route.log flow/eco/route_join.tcl

# Final outputs as for the top
$(RX_CLIP_DIR)/final.stamp: $(RX_CLIP_DIR)/6_1_fill.odb FORCE
	$(call content_stamp,$(RX_CLIP_DIR)/6_1_fill.odb $(rx_clip_inputs) flow/common/final.tcl,$(PNR_RUN) $(rx_clip_env))

$(RX_CLIP_DIR)/final.odb: $(RX_CLIP_DIR)/final.stamp
	$(rx_clip_env) $(PNR_RUN) -log $(RX_CLIP_DIR)/logs/final.log flow/common/final.tcl

$(RX_CLIP_DIR)/final.def $(RX_CLIP_DIR)/final.v $(RX_CLIP_DIR)/final.spef $(RX_CLIP_DIR)/final.slow.spef \
	$(RX_CLIP_DIR)/final.fast.spef: $(RX_CLIP_DIR)/final.odb

$(RX_CLIP_DIR)/final_unmerged.gds: $(RX_CLIP_DIR)/final.def flow/common/gds.py
	rm -f $@
	$(KLAYOUT) -zz -rd def=$< -rd out=$@ -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(top_lefs)" \
		-rd gds="$(CELL_GDS) $(top_gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)|^ics_path$$' -r flow/common/gds.py
	@test -s $@ || { echo "gds: $@ was not written" >&2; exit 1; }

$(RX_CLIP_DIR)/final.gds: $(RX_CLIP_DIR)/final_unmerged.gds $(PATH_DIR)/final.gds flow/ics_top/merge_partition.py
	rm -f $@
	$(KLAYOUT) -zz -rd top=$< -rd partition=$(PATH_DIR)/final.gds -rd cell=ics_path -rd out=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/ics_top/merge_partition.py
	@test -s $@ || { echo "gds: $@ was not written" >&2; exit 1; }

$(RX_CLIP_DIR)/final.png: $(RX_CLIP_DIR)/final.def flow/common/picture.tcl
	DEF=$< PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(top_lefs)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) flow/common/picture.tcl

.PHONY: edit-rx-clip final-rx-clip
edit-rx-clip: $(RX_CLIP_DIR)/7_1_edit.odb
final-rx-clip: $(RX_CLIP_DIR)/final.odb $(RX_CLIP_DIR)/final.gds $(RX_CLIP_DIR)/final.png
