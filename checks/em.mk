# Supply electromigration check

EM_LEVELS = ics_path ics_top
em_config_ics_path = ics_path
em_config_ics_top = $(TOP_CONFIG)
EM_RUN ?= $(BUILD)/signoff/$(em_config_$(LEVEL))
EM_REPORT ?= $(BUILD)/checks/em/$(em_config_$(LEVEL)).rpt
EM_EXCERPT ?= $(BUILD)/checks/em/$(em_config_$(LEVEL)).excerpt
em_lefs_ics_path = $(path_lefs)
em_lefs_ics_top = $(top_lefs)

# Margins of the statement of work
EM_LOAD = 1.25
EM_SHARE = 0.5
EM_TARGET_CELSIUS = 125
EM_TARGET_YEARS = 20

# Conditions of the kit's DC limits, from its process specification
EM_REFERENCE_CELSIUS = 105
EM_REFERENCE_YEARS = 11

# Black's equation. The kit gives neither figure, so these stand until the foundry's are known.
EM_EXPONENT = 2
EM_ACTIVATION_EV = 0.9

# Supply voltage, for the current of each cell
EM_VOLTS = 1.2

# The check solves each supply net twice on the drop run's own inputs: once with the kit's cell abstracts, which
# must give the run's currents to the byte, and once with each supply pin cut to its rail, whose currents it judges
EM_DIR ?= $(BUILD)/checks/em/$(em_config_$(LEVEL))
EM_NETS = VDD VSS
em_solve = NET=$(1) RUN_TCL=$(EM_RUN)/ir/$(1).tcl DEF=$(EM_RUN)/layout/final.def OUT=$(EM_DIR)/$(2)/$(1) \
	LEFS="$(TECH_LEF) $(3) $(em_lefs_$(LEVEL))" $(OPENROAD) -no_init -no_splash -threads 1 -exit checks/em_solve.tcl \
	> $(EM_DIR)/$(2)/$(1).log 2>&1
em_judge = python3 checks/em.py --def $(EM_RUN)/layout/final.def --currents $(1) \
	--tech-lef $(TECH_LEF) --lef $(2) $(em_lefs_$(LEVEL)) --load $(EM_LOAD) --share $(EM_SHARE) \
	--reference-celsius $(EM_REFERENCE_CELSIUS) --reference-years $(EM_REFERENCE_YEARS) \
	--target-celsius $(EM_TARGET_CELSIUS) --target-years $(EM_TARGET_YEARS) \
	--exponent $(EM_EXPONENT) --activation-ev $(EM_ACTIVATION_EV)

.PHONY: check-em

# Judge the supply currents of one level's last sign-off run
check-em:
	$(if $(filter $(EM_LEVELS),$(LEVEL)),,$(error LEVEL is ics_path or ics_top, not '$(LEVEL)'))
	rm -rf $(EM_DIR)
	mkdir -p $(EM_DIR)/drop $(EM_DIR)/rails
	python3 checks/rail_pins.py --lef $(CELL_LEF) --out $(EM_DIR)/cells.lef
	@status=0; pids=; \
	$(foreach net,$(EM_NETS),( $(call em_solve,$(net),drop,$(CELL_LEF)) ) & pids="$$pids $$!"; \
		( $(call em_solve,$(net),rails,$(EM_DIR)/cells.lef) ) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach net,$(EM_NETS),$(foreach model,drop rails,test -s $(EM_DIR)/$(model)/$(net).current.csv || \
		{ echo "em: no currents of $(net), see $(EM_DIR)/$(model)/$(net).log"; status=1; };)) \
	$(foreach net,$(EM_NETS),cmp -s $(EM_DIR)/drop/$(net).current.csv $(EM_RUN)/ir/$(net).current.csv || \
		{ echo "em: FAIL, the solve of $(net) with the kit's abstracts does not give the run's currents"; status=1; };) \
	test $$status -eq 0 || { echo "em: FAIL, the supply nets of $(LEVEL) were not solved again" | tee $(EM_REPORT); exit 1; }
	$(call em_judge,$(EM_RUN)/ir,$(CELL_LEF)) --record-only --report $(EM_DIR)/drop.rpt --excerpt $(EM_DIR)/drop.excerpt \
		--name "$(LEVEL), recorded on the drop run's own currents"
	$(call em_judge,$(EM_DIR)/rails,$(EM_DIR)/cells.lef) --name $(LEVEL) --report $(EM_REPORT) --excerpt $(EM_EXCERPT) \
		--fingers-lef $(CELL_LEF) --powers $(EM_RUN)/power/instances.tsv --volts $(EM_VOLTS)
