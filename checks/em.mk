# Supply electromigration check

EM_LEVELS = ics_path ics_top
EM_RUN ?= $(BUILD)/signoff/$(LEVEL)
EM_REPORT ?= $(BUILD)/checks/em/$(LEVEL).rpt
EM_EXCERPT ?= $(BUILD)/checks/em/$(LEVEL).excerpt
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

.PHONY: check-em

# Judge the supply currents of one level's last sign-off run
check-em:
	$(if $(filter $(EM_LEVELS),$(LEVEL)),,$(error LEVEL is ics_path or ics_top, not '$(LEVEL)'))
	python3 checks/em.py --def $(EM_RUN)/layout/final.def --currents $(EM_RUN)/ir \
		--tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(em_lefs_$(LEVEL)) --load $(EM_LOAD) --share $(EM_SHARE) \
		--reference-celsius $(EM_REFERENCE_CELSIUS) --reference-years $(EM_REFERENCE_YEARS) \
		--target-celsius $(EM_TARGET_CELSIUS) --target-years $(EM_TARGET_YEARS) \
		--exponent $(EM_EXPONENT) --activation-ev $(EM_ACTIVATION_EV) --report $(EM_REPORT) \
		--name $(LEVEL) --excerpt $(EM_EXCERPT)
