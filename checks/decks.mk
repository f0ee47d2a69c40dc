# Layout decks of the kit that sign-off does not run

DECK_LEVELS = ics_path ics_top
DECK_DIR = $(BUILD)/checks/decks/$(LEVEL)$(if $(filter ics_top,$(LEVEL)),$(CHECK_SUFFIX))
DECK_TIMEOUT ?= 7200
deck_gds_ics_path = $(PATH_DIR)/final.gds
deck_gds_ics_top = $(CHECK_TOP_DIR)/final.gds
deck_level = $(if $(filter $(DECK_LEVELS),$(LEVEL)),,$(error LEVEL is ics_path or ics_top, not '$(LEVEL)'))

.PHONY: check-density check-antenna-strict

# Metal and active density of one level's merged GDS, by the kit's density deck
check-density:
	$(deck_level)
	python3 checks/kit_deck.py --deck density --gds $(deck_gds_$(LEVEL)) --top $(LEVEL) --out $(DECK_DIR) \
		--threads $(THREADS) --timeout $(DECK_TIMEOUT)

# Antenna ratios of one level's merged GDS, counting a diode only from the layer that reaches it
check-antenna-strict:
	$(deck_level)
	python3 checks/kit_deck.py --deck antenna-strict --gds $(deck_gds_$(LEVEL)) --top $(LEVEL) --out $(DECK_DIR) \
		--threads $(THREADS) --timeout $(DECK_TIMEOUT)

# Space beside wide TopMetal2 lines (the kit's rule TM2.bR), which neither sign-off nor the kit's deck reports, on the
# top's merged GDS; the partitions are inside it and have no TopMetal2 of their own
WIDE_SPACE_DIR = $(BUILD)/checks/wide_space
.PHONY: check-wide-space check-wide-space-selftest
check-wide-space: $(CHECK_TOP_DIR)/final.gds
	python3 checks/wide_space.py --gds $< --top ics_top --out $(WIDE_SPACE_DIR)/ics_top$(CHECK_SUFFIX)

# The check fails on two 16 um lines 4 um apart over 300 um and passes on the same lines 6 um apart
check-wide-space-selftest:
	@mkdir -p $(WIDE_SPACE_DIR)
	@if python3 checks/wide_space.py --case bad --out $(WIDE_SPACE_DIR)/case-bad > $(WIDE_SPACE_DIR)/case-bad.log 2>&1; then \
		echo "wide space selftest: FAIL, the bad case passed"; exit 1; fi
	@grep -q 'wide space: FAIL, TM2.bR on wide_space_case, 1 markers' $(WIDE_SPACE_DIR)/case-bad.log \
		|| { echo "wide space selftest: FAIL, the bad case failed for another reason"; cat $(WIDE_SPACE_DIR)/case-bad.log; exit 1; }
	python3 checks/wide_space.py --case good --out $(WIDE_SPACE_DIR)/case-good
	@echo "wide space selftest: PASS, the bad case fails with 1 marker and the good case passes"
