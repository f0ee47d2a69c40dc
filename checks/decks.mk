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
