# Spare cell check

SPARES_DIR = $(BUILD)/checks/spares
SPARES_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SPARES_CHECK = $(SPARES_PYTHON) checks/spares.py
spares_lefs = --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(1),--lef $(lef))
spares_path_inputs = ics_path --def $(PATH_DIR)/final.def --gds $(PATH_DIR)/final.gds $(call spares_lefs,$(path_lefs))
spares_top_inputs = ics_top --def $(CHECK_TOP_DIR)/final.def --gds $(CHECK_TOP_DIR)/final.gds \
	$(call spares_lefs,$(top_lefs))

.PHONY: check-spares-path check-spares-top check-spares-selftest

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
