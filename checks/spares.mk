# Spare cell check

SPARES_DIR = $(BUILD)/checks/spares
SPARES_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SPARES_CHECK = $(SPARES_PYTHON) checks/spares.py
SPARES_CASES = $(SPARES_PYTHON) checks/spare_cases.py
spares_lefs = --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(1),--lef $(lef))
spares_path_inputs = ics_path --def $(PATH_DIR)/final.def --gds $(PATH_DIR)/final.gds $(call spares_lefs,$(path_lefs))
spares_top_inputs = ics_top --def $(CHECK_TOP_DIR)/final.def --gds $(CHECK_TOP_DIR)/final.gds \
	$(call spares_lefs,$(top_lefs))

.PHONY: check-spares-path check-spares-top check-spares-selftest check-spares-cases check-spares-generated \
	check-spares-eco check-spares-eco-selftest check-spares-eco-synthetic

# Hold each routed level to its spare groups and, at the top, its revision cells
check-spares-path:
	$(SPARES_CHECK) $(spares_path_inputs) --report $(SPARES_DIR)/ics_path.rpt

check-spares-top:
	$(SPARES_CHECK) $(spares_top_inputs) --report $(SPARES_DIR)/ics_top$(CHECK_SUFFIX).rpt

# Remove from a copy of each routed level the group whose loss leaves the farthest cell, and see the check fail
check-spares-selftest:
	status=0; \
	$(SPARES_CHECK) $(spares_path_inputs) --selftest $(SPARES_DIR)/selftest/ics_path || status=1; \
	$(SPARES_CHECK) $(spares_top_inputs) --selftest $(SPARES_DIR)/selftest/ics_top$(CHECK_SUFFIX) || status=1; \
	exit $$status

# Damage a small generated top in every way the check must catch; needs no layout
check-spares-cases:
	$(SPARES_CASES) cases --work $(SPARES_DIR)/cases $(call spares_lefs,)

# Add spare groups to copies of routed levels that have none, then check the copies and run the self-test on them
check-spares-generated:
	@mkdir -p $(SPARES_DIR)/generated
	$(SPARES_CASES) add ics_path --def $(PATH_DIR)/final.def --gds $(PATH_DIR)/final.gds $(call spares_lefs,$(path_lefs)) \
		--out-def $(SPARES_DIR)/generated/ics_path.def --out-gds $(SPARES_DIR)/generated/ics_path.gds
	$(SPARES_CASES) add ics_top --revision --def $(CHECK_TOP_DIR)/final.def --gds $(CHECK_TOP_DIR)/final.gds \
		$(call spares_lefs,$(top_lefs)) --out-def $(SPARES_DIR)/generated/ics_top.def \
		--out-gds $(SPARES_DIR)/generated/ics_top.gds
	status=0; \
	$(SPARES_CHECK) ics_path --def $(SPARES_DIR)/generated/ics_path.def --gds $(SPARES_DIR)/generated/ics_path.gds \
		$(call spares_lefs,$(path_lefs)) --report $(SPARES_DIR)/generated/ics_path.rpt || status=1; \
	$(SPARES_CHECK) ics_top --def $(SPARES_DIR)/generated/ics_top.def --gds $(SPARES_DIR)/generated/ics_top.gds \
		$(call spares_lefs,$(top_lefs)) --report $(SPARES_DIR)/generated/ics_top.rpt || status=1; \
	$(SPARES_CHECK) ics_path --def $(SPARES_DIR)/generated/ics_path.def --gds $(SPARES_DIR)/generated/ics_path.gds \
		$(call spares_lefs,$(path_lefs)) --selftest $(SPARES_DIR)/generated/selftest/ics_path || status=1; \
	$(SPARES_CHECK) ics_top --def $(SPARES_DIR)/generated/ics_top.def --gds $(SPARES_DIR)/generated/ics_top.gds \
		$(call spares_lefs,$(top_lefs)) --selftest $(SPARES_DIR)/generated/selftest/ics_top || status=1; \
	exit $$status

# ECO form: the ECO top of TOP_CONFIG against the release 2.0 top it starts from, with the ECO's gate list
spares_gates_ics_top_out_range = eco/out_range/gates.txt
SPARES_ECO_START = $(TOP_DIR)/final.def
SPARES_ECO_GATES = $(spares_gates_$(TOP_CONFIG))
SPARES_ECO_REPORT = $(SPARES_DIR)/ics_top$(CHECK_SUFFIX).eco
spares_eco_inputs = $(spares_top_inputs) --eco-start $(SPARES_ECO_START) --gates $(SPARES_ECO_GATES) \
	--groups $(TOP_DIR)/spares.txt
spares_need_eco = $(if $(SPARES_ECO_GATES),,$(error $@ needs the TOP_CONFIG of an ECO, such as ics_top_out_range))

check-spares-eco:
	$(spares_need_eco)
	$(SPARES_CHECK) $(spares_eco_inputs) --report $(SPARES_ECO_REPORT).rpt

# Put to use on a copy of the ECO top a spare of an untouched group that the gate list does not name, and see the
# check fail
check-spares-eco-selftest:
	$(spares_need_eco)
	$(SPARES_CHECK) $(spares_eco_inputs) --selftest $(SPARES_DIR)/selftest/ics_top$(CHECK_SUFFIX).eco

# Rewire a copy of the release 2.0 top as a small ECO would, with its gate list, then check it and self-test on it
SPARES_SYNTHETIC_DIR = $(SPARES_DIR)/synthetic
SPARES_SYNTHETIC_GROUP ?= 017
spares_synthetic_inputs = ics_top --def $(SPARES_SYNTHETIC_DIR)/ics_top.def --gds $(TOP_DIR)/final.gds \
	$(call spares_lefs,$(top_lefs)) --eco-start $(TOP_DIR)/final.def --gates $(SPARES_SYNTHETIC_DIR)/gates.txt \
	--groups $(TOP_DIR)/spares.txt

check-spares-eco-synthetic:
	$(SPARES_CASES) eco ics_top --def $(TOP_DIR)/final.def $(call spares_lefs,$(top_lefs)) \
		--group $(SPARES_SYNTHETIC_GROUP) --out-def $(SPARES_SYNTHETIC_DIR)/ics_top.def \
		--out-gates $(SPARES_SYNTHETIC_DIR)/gates.txt
	status=0; \
	$(SPARES_CHECK) $(spares_synthetic_inputs) --report $(SPARES_SYNTHETIC_DIR)/ics_top.eco.rpt || status=1; \
	$(SPARES_CHECK) $(spares_synthetic_inputs) --selftest $(SPARES_SYNTHETIC_DIR)/selftest || status=1; \
	exit $$status
