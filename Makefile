# Fairhope-ICS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD ?= build
RTL_DIR ?= rtl
PATH_DIR := $(BUILD)/ics_path
TOP_DIR := $(BUILD)/ics_top
BASE_LAYERS ?= runs/release-12/base-layers.sha256
PARTITION_BASE := runs/release-9/base-layers.sha256

# The release's RTL and bench, patched copies of the locked ones
include changes/release.mk

# The top that the project's checks and reports read, with its folder, RTL, design description and bench list
TOP_CONFIG ?= ics_top
top_dir_ics_top = $(TOP_DIR)
top_rtl_ics_top = $(SRC_RTL_DIR)
top_design_ics_top = designs/ics_top.json
top_bench_list_ics_top = $(SRC)/ics_top_tb.f
top_suffix_ics_top =
CHECK_TOP_DIR = $(top_dir_$(TOP_CONFIG))
CHECK_TOP_RTL = $(top_rtl_$(TOP_CONFIG))
CHECK_SUFFIX = $(top_suffix_$(TOP_CONFIG))
$(if $(top_dir_$(TOP_CONFIG)),,$(error TOP_CONFIG names no top configuration: '$(TOP_CONFIG)'))

# Hand-off between levels
PATH_NETLIST := $(PATH_DIR)/synth.v
TOP_NETLIST := $(TOP_DIR)/synth.v
PATH_SDC := constraints/ics_path.func.sdc
PATH_SHIFT_SDC := constraints/ics_path.shift.sdc
PATH_VIEWS_SDC := constraints/ics_path.views.sdc
TOP_SDC := constraints/ics_top.func.sdc
TOP_SDC_READS := constraints/ics_top.views.sdc
TOP_SHIFT_SDC := constraints/ics_top.shift.sdc
PATH_VIEW_LIB ?= $(PATH_DIR)/views/ics_path_slow.lib

# RTL sources, one module a file
RTL_MODULES := $(basename $(notdir $(wildcard $(RTL_DIR)/*.v)))
RTL_HEADERS := $(wildcard $(RTL_DIR)/*.vh)

# Modules that the file of module $1 names
rtl_uses = $(filter-out $1,$(filter $(RTL_MODULES),$(shell sed -e 's://.*$$::' $(RTL_DIR)/$1.v | tr -cs 'A-Za-z0-9_$$' '\n' | sort -u)))

# Modules below the list $1, not looking into the modules of $3
rtl_closure = $(if $1,$(call rtl_closure,$(filter-out $2 $1,$(sort $(foreach module,$(filter-out $3,$1),$(call rtl_uses,$(module))))),$(sort $2 $1),$3),$2)
rtl_files = $(addprefix $(RTL_DIR)/,$(addsuffix .v,$(call rtl_closure,$(filter $(RTL_MODULES),$1),,$2)))

PATH_RTL = $(call rtl_files,ics_path)

# The top's modules from the release copy, with those that its patches add
TOP_RTL = $(addprefix $(SRC_RTL_DIR)/,$(sort $(notdir $(call rtl_files,ics_top,ics_path) $(SRC_NEW_RTL))))
TOP_RTL_HEADERS = $(addprefix $(SRC_RTL_DIR)/,$(notdir $(RTL_HEADERS)))

# Rewrite a stamp only when its inputs or the command change, so that a stage follows content, not dates
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','\'',$2)'; sha256sum $1 < /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all synth synth-path synth-top equiv-path help FORCE

all: synth

synth: synth-path synth-top

help:
	@echo "make synth-path    synthesize ics_path into $(PATH_DIR)"
	@echo "make synth-top     synthesize the release's ics_top, with ics_path as a hardened block, into $(TOP_DIR)"
	@echo "make equiv-path  prove the ics_path netlist equal to its RTL"
	@echo "THREADS=$(THREADS) caps every tool run"

# Synthesize the path partition
synth-path: $(PATH_NETLIST)

$(PATH_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(PATH_RTL) $(RTL_HEADERS) $(PATH_SDC) $(PATH_VIEWS_SDC) tools/synth.tcl,$(SYNTH_RUN) $(PATH_RTL))

$(PATH_NETLIST): $(PATH_DIR)/synth.stamp
	@printf '%s\n' $(PATH_RTL) > $(PATH_DIR)/rtl.f
	$(SYNTH_RUN) design=ics_path out=$(PATH_DIR) files=$(PATH_DIR)/rtl.f include=$(RTL_DIR) sdc=$(PATH_SDC) 2>&1 | tee $(PATH_DIR)/synth.log
	@cat $(PATH_DIR)/synth.counts.txt

# Synthesize the top, with the partition as a hardened block
synth-top: $(TOP_NETLIST)

$(TOP_DIR)/synth.stamp: $(SRC)/patched FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_RTL_HEADERS) $(TOP_SDC) $(TOP_SDC_READS) tools/synth.tcl $(wildcard $(PATH_VIEW_LIB)),$(SYNTH_RUN) $(TOP_RTL))

$(TOP_NETLIST): $(TOP_DIR)/synth.stamp
	@printf '%s\n' $(TOP_RTL) > $(TOP_DIR)/rtl.f
	$(SYNTH_RUN) design=ics_top out=$(TOP_DIR) files=$(TOP_DIR)/rtl.f include=$(SRC_RTL_DIR) sdc=$(TOP_SDC) box=ics_path box_lib=$(PATH_VIEW_LIB) 2>&1 | tee $(TOP_DIR)/synth.log
	@cat $(TOP_DIR)/synth.counts.txt

# Prove the partition netlist equal to its RTL
equiv-path: $(PATH_DIR)/equiv/passed

$(PATH_DIR)/equiv.stamp: $(PATH_NETLIST) FORCE
	$(call content_stamp,$(PATH_NETLIST) $(PATH_DIR)/stages/hints.lec $(PATH_RTL) $(RTL_HEADERS) $(EQUIV_FILES),$(EQUIV_RUN) $(EQUIV_WALL_S))

$(PATH_DIR)/equiv/passed: $(PATH_DIR)/equiv.stamp
	$(EQUIV_RUN) ics_path $(PATH_NETLIST) $(PATH_DIR)/stages $(PATH_DIR)/rtl.f $(RTL_DIR) $(PATH_DIR)/equiv $(THREADS) $(EQUIV_WALL_S) clk

FORCE:

# Add the physical stages
include flow/flow.mk
include flow/check_floorplan.mk
include checks/checks.mk
include checks/em.mk
include checks/decks.mk
include checks/reports.mk
include checks/spares.mk

# Prove the placed, scan-stitched partition equal to its RTL
equiv-path-place: $(PATH_DIR)/equiv-place/passed

$(PATH_DIR)/equiv-place.stamp: $(PATH_DIR)/3_place.v FORCE
	$(call content_stamp,$(PATH_DIR)/3_place.v $(PATH_DIR)/stages/hints.lec $(PATH_RTL) $(RTL_HEADERS) $(EQUIV_FILES),$(EQUIV_RUN) $(EQUIV_WALL_S))

$(PATH_DIR)/equiv-place/passed: $(PATH_DIR)/equiv-place.stamp
	$(EQUIV_RUN) ics_path $(PATH_DIR)/3_place.v $(PATH_DIR)/stages $(PATH_DIR)/rtl.f $(RTL_DIR) $(PATH_DIR)/equiv-place $(THREADS) $(EQUIV_WALL_S) clk

# Reference model self-checks
.PHONY: model-check
model-check:
	python3 model/test_model.py

# The bench's own file list, with the monitors bound into the design that sign-off's bench leaves out, on
# every run of the top's sign-off
BENCH_DIR := $(BUILD)/bench
.PHONY: bench-monitors
bench-monitors: $(SRC)/patched
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ics_top_tb \
		-f $(SRC)/ics_top_tb.f --Mdir $(BENCH_DIR)/obj -o bench > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }
	# Each run's log is named after its plusargs, whose case folder holds slashes, so make those folders first
	python3 -c 'import json, pathlib, sys; [(pathlib.Path(sys.argv[2]) / ",".join(word.lstrip("+") for word in entry.split())).parent.mkdir(parents=True, exist_ok=True) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		designs/ics_top.json $(BENCH_DIR)/runs
	python3 tb/run_bench.py $(BENCH_DIR)/obj/bench designs/ics_top.json $(BENCH_DIR)/runs

# The partition's own bench, on every run of the partition's sign-off
PATH_BENCH_DIR := $(BUILD)/path-bench
.PHONY: bench-path
bench-path:
	@mkdir -p $(PATH_BENCH_DIR)
	$(VERILATOR_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ics_path_tb \
		-f tb/ics_path_tb.f --Mdir $(PATH_BENCH_DIR)/obj -o bench > $(PATH_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(PATH_BENCH_DIR)/build.log; exit 1; }
	python3 tb/run_bench.py $(PATH_BENCH_DIR)/obj/bench designs/ics_path.json $(PATH_BENCH_DIR)/runs

# Sign-off groups that CI runs on each level
SIGNOFF_CI_ONLY ?= lock,design,bench,mutants,coverage
.PHONY: signoff-ci-top signoff-ci-path signoff-early-path signoff-early-top
signoff-ci-top: $(SRC)/patched
	$(SIGNOFF) run signoff/ics_top.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/ci-top

signoff-ci-path:
	$(SIGNOFF) run signoff/ics_path.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/ci-path

signoff-early-path: $(PATH_DIR)/3_place.def
	$(SIGNOFF) run signoff/ics_path.toml --early $(PATH_DIR)/3_place.def --out $(BUILD)/signoff/early-path

signoff-early-top: $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/ics_top.toml --early $(TOP_DIR)/3_place.def --out $(BUILD)/signoff/early-top

# Continuous integration: bench of both levels, placement of both levels with their spares, equivalence, early
# sign-off, the floorplan check, the spare check's cases, the reset crossing check and the wide-line space check's cases
.PHONY: ci
ci: model-check bench-monitors bench-path signoff-ci-top signoff-ci-path place-path equiv-path-place signoff-early-path place-top signoff-early-top check-floorplan-path check-floorplan-top check-floorplan-selftest check-spares-cases check-reset-crossings-selftest check-reset-crossings-synth check-wide-space-selftest
	@echo "ci: all checks passed"

# Whole sign-off: both levels to GDS, the partition held to its release 2.0 base layers, the sign-off command on each
# level and the project's own checks. Every step runs even when one before it fails, and the target fails if any did.
SIGNOFF_JOBS ?= -j $(THREADS)
SIGNOFF_STEPS = \
	"$(SIGNOFF) run signoff/ics_path.toml $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ics_path" \
	"$(SIGNOFF) run signoff/ics_top.toml $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ics_top" \
	"$(MAKE) --no-print-directory check-flat-timing STAGE=final" \
	"$(MAKE) --no-print-directory check-clock STAGE=final" \
	"$(MAKE) --no-print-directory check-scan-shift STAGE=final" \
	"$(MAKE) --no-print-directory check-xprop STAGE=final" \
	"$(MAKE) --no-print-directory check-floorplan-final" \
	"$(MAKE) --no-print-directory check-spares-path" \
	"$(MAKE) --no-print-directory check-spares-top" \
	"$(MAKE) --no-print-directory check-spares-selftest" \
	"$(MAKE) --no-print-directory check-em LEVEL=ics_path" \
	"$(MAKE) --no-print-directory check-em LEVEL=ics_top" \
	"$(MAKE) --no-print-directory report-ir" \
	"$(MAKE) --no-print-directory report-bist" \
	"$(MAKE) --no-print-directory check-reset-crossings" \
	"$(MAKE) --no-print-directory check-reset-crossings-selftest" \
	"$(MAKE) --no-print-directory check-wide-space" \
	"$(MAKE) --no-print-directory check-wide-space-selftest" \
	"$(MAKE) --no-print-directory check-partition-base"

.PHONY: signoff
signoff: final-path final-top release-src
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		if ! eval "$$step"; then echo "signoff: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# Prove that the build holds the base layers that a release keeps: the final GDS and DEF of both levels against the
# record of the last release, as a metal-only change on it must before it starts, or the partition alone against
# release 2.0, whose partition every later release keeps
.PHONY: check-base-layers check-partition-base
check-base-layers:
	cd $(BUILD) && sha256sum --strict --check $(abspath $(BASE_LAYERS))

check-partition-base:
	grep -c '  ics_path/' $(PARTITION_BASE) | grep -qx 2
	cd $(BUILD) && grep '  ics_path/' $(abspath $(PARTITION_BASE)) | sha256sum --strict --check -

# Pictures of the routed levels from their GDS (the top of TOP_CONFIG), without the supply grid and with the blocks
# outlined.
# TopVia2 and TopMetal2 (133, 134) carry only the supply. The grid's Metal5 straps are 2 um wide and its TopMetal1
# straps 4 um or more, wider than any signal wire (0.4 um and 1.64 um), so the width tells them apart. Every cell's
# prBoundary (189) and the text layers (63, datatype 25) are hidden too, and the routing layers drawn darker.
GDS_PICTURE = $(KLAYOUT) -zz -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd hidden="63 133 134 189" -rd hidden_datatypes=25 \
	-rd straps="67:2.0 126:4.0" -rd grid_vias='^VIA_via[0-9]_[0-9]_' \
	-rd blocks='^(ics_path|RM_IHPSG13_[12]P_[0-9]+x[0-9]+_c2_bm_bist)$$' \
	-rd dimmed="10 19 29 30 49 50 66 67 125 126" -r flow/common/gds_picture.py

.PHONY: readme-picture
readme-picture: $(CHECK_TOP_DIR)/final.gds $(PATH_DIR)/final.gds
	$(GDS_PICTURE) -rd gds=$(CHECK_TOP_DIR)/final.gds -rd width=1000 -rd height=667 -rd out=doc/images/ics_top_final.png
	$(GDS_PICTURE) -rd gds=$(PATH_DIR)/final.gds -rd width=1000 -rd height=1000 -rd out=doc/images/ics_path_final.png
	@test -s doc/images/ics_top_final.png && test -s doc/images/ics_path_final.png

# Hand-off views for chip integration, rebuilt from the routed databases of the partition and of the top that
# HANDOFF_CONFIG names
HANDOFF_CONFIG ?= ics_top
HANDOFF_TOP_DIR = $(top_dir_$(HANDOFF_CONFIG))
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REPORTS := $(BUILD)/checks/handoff
TOP_VIEWS_SDC := constraints/ics_top.views.sdc
TOP_VIEW_DIR := $(HANDOFF_TOP_DIR)/views
TOP_VIEW_LIBS := $(foreach corner,$(view_corners),$(TOP_VIEW_DIR)/ics_top_$(corner).lib)
top_view_libs = $(PLATFORM_DIR)/lib/$(view_cells_$(1)).lib \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(view_srams_$(1)).lib) $(VIEW_DIR)/ics_path_$(1).lib
top_view_env = DESIGN=ics_top DESIGN_DIR=flow/ics_top OUT=$(HANDOFF_TOP_DIR) STAGE=final RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES)

# The final stage extracts each level once and writes it at every corner
$(HANDOFF_TOP_DIR)/final.spef $(HANDOFF_TOP_DIR)/final.slow.spef $(HANDOFF_TOP_DIR)/final.fast.spef: $(HANDOFF_TOP_DIR)/final.odb
$(PATH_DIR)/final.spef $(PATH_DIR)/final.slow.spef $(PATH_DIR)/final.fast.spef: $(PATH_DIR)/final.odb

$(TOP_VIEW_DIR)/views.stamp: $(HANDOFF_TOP_DIR)/final.odb $(view_files) FORCE
	$(call content_stamp,$(HANDOFF_TOP_DIR)/final.odb $(TOP_VIEWS_SDC) flow/ics_top/settings.tcl flow/common/abstract.tcl \
		flow/common/setup.tcl flow/common/parasitics.tcl $(foreach corner,$(view_corners),$(call top_view_libs,$(corner))),$(PNR_RUN) $(top_view_env))

$(TOP_VIEW_DIR)/ics_top.lef: $(TOP_VIEW_DIR)/views.stamp
	$(top_view_env) VIEW=lef LIBS= $(PNR_RUN) -log $(HANDOFF_TOP_DIR)/logs/views_lef.log flow/common/abstract.tcl

# Write each corner in a session of its own, because with several corners loaded every view takes the slow
# clock-to-output
$(TOP_VIEW_LIBS): $(TOP_VIEW_DIR)/ics_top_%.lib: $(TOP_VIEW_DIR)/views.stamp
	$(top_view_env) VIEW=$* SDC=$(TOP_VIEWS_SDC) LIBS="$(call top_view_libs,$*)" $(PNR_RUN) \
		-log $(HANDOFF_TOP_DIR)/logs/views_$*.log flow/common/abstract.tcl

# Copy each view under its hand-off name, and stop on an empty one
define handoff_copy
$(HANDOFF_DIR)/$1: $2
	@mkdir -p $$(@D)
	cp $$< $$@
	@test -s $$@ || { echo "handoff: $$@ is empty" >&2; rm -f $$@; exit 1; }

HANDOFF_FILES += $(HANDOFF_DIR)/$1
endef

HANDOFF_FILES :=
$(eval $(call handoff_copy,ics_top.gds,$(HANDOFF_TOP_DIR)/final.gds))
$(eval $(call handoff_copy,ics_top.lef,$(TOP_VIEW_DIR)/ics_top.lef))
$(foreach corner,$(view_corners),$(eval $(call handoff_copy,ics_top_$(corner).lib,$(TOP_VIEW_DIR)/ics_top_$(corner).lib)))
$(eval $(call handoff_copy,ics_top.v,$(HANDOFF_TOP_DIR)/final.v))
$(foreach corner,slow fast,$(eval $(call handoff_copy,ics_top_$(corner).spef,$(HANDOFF_TOP_DIR)/final.$(corner).spef)))
$(eval $(call handoff_copy,ics_path.lef,$(VIEW_LEF)))
$(foreach corner,$(view_corners),$(eval $(call handoff_copy,ics_path_$(corner).lib,$(VIEW_DIR)/ics_path_$(corner).lib)))
$(eval $(call handoff_copy,ics_path.v,$(PATH_DIR)/final.v))
$(foreach corner,slow fast,$(eval $(call handoff_copy,ics_path_$(corner).spef,$(PATH_DIR)/final.$(corner).spef)))

# Each level's folder and its Liberty at a corner, the partition's own views included at the top
handoff_dir_ics_top = $(HANDOFF_TOP_DIR)
handoff_dir_ics_path = $(PATH_DIR)
handoff_libs_ics_top = $(call top_view_libs,$1)
handoff_libs_ics_path = $(call view_libs,$1)

# Write each SDC with the clock references that the project's helper finds in the routed database, so that it
# reads without the helper
HANDOFF_SDC_SCRIPTS = flow/handoff/sdc.tcl flow/handoff/sdc_reader.tcl

define handoff_sdc
$(HANDOFF_DIR)/$1.$2.sdc: $(wildcard constraints/$1.*.sdc) $(HANDOFF_SDC_SCRIPTS) \
		$(foreach stem,final final.slow final.fast,$(handoff_dir_$1)/$(stem).spef) $(handoff_dir_$1)/final.odb \
		$(foreach corner,$(view_corners),$(call handoff_libs_$1,$(corner)))
	@mkdir -p $$(@D) $(HANDOFF_REPORTS)
	DESIGN=$1 SDC=constraints/$1.$2.sdc ODB=$(handoff_dir_$1)/final.odb SPEF_STEM=$(handoff_dir_$1)/final \
		LIBS_SLOW="$(call handoff_libs_$1,slow)" LIBS_TYP="$(call handoff_libs_$1,typ)" \
		LIBS_FAST="$(call handoff_libs_$1,fast)" OUT_SDC=$$@ BUDGETS=$(HANDOFF_REPORTS)/$1.$2.budgets \
		$(PNR_RUN) -log $(HANDOFF_REPORTS)/$1.$2.sdc.log flow/handoff/sdc.tcl

HANDOFF_FILES += $(HANDOFF_DIR)/$1.$2.sdc
endef
$(foreach level,ics_top ics_path,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# Time each level from the hand-off files alone, once with the project's SDC and once with the stand-alone one,
# at the slow and the fast corner, and fail on a difference over 5 ps
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -threads $(THREADS) -exit
handoff_sta_libs_ics_top = $(PLATFORM_DIR)/lib/$(view_cells_$1).lib \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(view_srams_$1).lib) $(HANDOFF_DIR)/ics_path_$1.lib
handoff_sta_libs_ics_path = $(call view_libs,$1)
HANDOFF_SLACK_REPORTS = $(HANDOFF_REPORTS)/ics_top.slack.rpt $(HANDOFF_REPORTS)/ics_path.slack.rpt

define handoff_slack
$(HANDOFF_REPORTS)/$1.slack.rpt: $(HANDOFF_DIR)/$1.v $(HANDOFF_DIR)/$1_slow.spef $(HANDOFF_DIR)/$1_fast.spef \
		$(HANDOFF_DIR)/$1.func.sdc $(HANDOFF_DIR)/$1.shift.sdc $(wildcard constraints/$1.*.sdc) \
		$(call handoff_sta_libs_$1,slow) $(call handoff_sta_libs_$1,fast) flow/handoff/slack.tcl flow/handoff/compare_sdc.py
	python3 flow/handoff/compare_sdc.py --design $1 --netlist $(HANDOFF_DIR)/$1.v \
		--spef slow=$(HANDOFF_DIR)/$1_slow.spef --spef fast=$(HANDOFF_DIR)/$1_fast.spef \
		--libs slow="$(call handoff_sta_libs_$1,slow)" --libs fast="$(call handoff_sta_libs_$1,fast)" \
		--mode func=constraints/$1.func.sdc:$(HANDOFF_DIR)/$1.func.sdc \
		--mode shift=constraints/$1.shift.sdc:$(HANDOFF_DIR)/$1.shift.sdc \
		--sta "$(STA_RUN)" --script flow/handoff/slack.tcl --logs $(HANDOFF_REPORTS)/slack --report $$@.new || true
	@tail -n 1 $$@.new 2>/dev/null | grep -Eq '^(PASS|FAIL): ' || { echo "handoff: $$@.new ends in no verdict" >&2; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,ics_top ics_path,$(eval $(call handoff_slack,$(level))))

# Keep a report that ends in FAIL, which the manifest then records, and fail the check on it
.PHONY: handoff handoff-check
handoff-check: $(HANDOFF_SLACK_REPORTS)
	@status=0; for report in $^; do tail -n 1 $$report; tail -n 1 $$report | grep -q '^PASS: ' || status=1; done; \
		exit $$status

# List every view with its checksum, and remove files that an older hand-off left behind
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_SLACK_REPORTS) flow/handoff/manifest.py FORCE
	@for file in $(HANDOFF_DIR)/*; do \
		case " $(HANDOFF_FILES) $@ " in *" $$file "*) ;; *) echo "handoff: removing stale $$file"; rm -f "$$file";; esac; \
	done
	python3 flow/handoff/manifest.py --out $@ $(foreach report,$(HANDOFF_SLACK_REPORTS),--check $(report)) $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_FILES) | awk '{printf "%12d  %s\n", $$5, $$NF}'

# Count the endpoints under each exception and case setting of every level and mode, from the final databases,
# and fail on an excepted endpoint that is no crossing, reset or test port
handoff_reset_ports_ics_top = rst_n presetn
handoff_reset_ports_ics_path = rst_n
# The partition's rst_n reaches only asynchronous register pins inside it, as its own count shows
handoff_reset_pins_ics_top = u_path_*/rst_n
handoff_reset_pins_ics_path =
HANDOFF_TEST_PORTS = scan_out*
EXCEPTION_REPORTS = $(foreach level,ics_top ics_path,$(foreach mode,func shift,$(HANDOFF_REPORTS)/$(level).$(mode).exceptions))

define handoff_exceptions
$(HANDOFF_REPORTS)/$1.$2.exceptions: $(wildcard constraints/$1.*.sdc) $(handoff_dir_$1)/final.odb \
		flow/handoff/exceptions.tcl flow/handoff/sdc_reader.tcl $(call handoff_libs_$1,slow)
	@mkdir -p $$(@D)
	DESIGN=$1 MODE=$2 SDC=constraints/$1.$2.sdc ODB=$(handoff_dir_$1)/final.odb LIBS="$(call handoff_libs_$1,slow)" \
		RESET_PORTS="$(handoff_reset_ports_$1)" RESET_PINS="$(handoff_reset_pins_$1)" TEST_PORTS="$(HANDOFF_TEST_PORTS)" \
		REPORT=$$@ $(PNR_RUN) -log $(HANDOFF_REPORTS)/$1.$2.exceptions.log flow/handoff/exceptions.tcl
endef
$(foreach level,ics_top ics_path,$(foreach mode,func shift,$(eval $(call handoff_exceptions,$(level),$(mode)))))

.PHONY: exceptions
exceptions: $(EXCEPTION_REPORTS)

# Write the generated tables of the constraints and integration documents from the build. Name the run and commit
# that built the layout, which the tables then cite.
RUN ?= local
RUN_COMMIT ?= $(shell git rev-parse --short=7 HEAD)$(if $(shell git status --porcelain), with uncommitted changes)
DOC_TABLE_INPUTS = $(EXCEPTION_REPORTS) $(HANDOFF_DIR)/ics_top.lef $(HANDOFF_SLACK_REPORTS) \
	$(HANDOFF_REPORTS)/ics_top.func.budgets $(HANDOFF_REPORTS)/ics_top.shift.budgets

.PHONY: doc-tables
doc-tables: $(DOC_TABLE_INPUTS)
	python3 flow/handoff/doc_tables.py --run "$(RUN)" --commit "$(RUN_COMMIT)" \
		--doc doc/constraints.rst --doc doc/integration.rst \
		--lef $(HANDOFF_DIR)/ics_top.lef --config signoff/$(HANDOFF_CONFIG).toml --limits signoff/ics_top.limits.toml \
		--signoff $(BUILD)/signoff/$(HANDOFF_CONFIG)/report.json --signoff-path $(BUILD)/signoff/ics_path/report.json \
		--ir $(BUILD)/signoff/$(HANDOFF_CONFIG)/ir --clock $(BUILD)/checks/final$(top_suffix_$(HANDOFF_CONFIG))/clock_tree.rpt \
		--em ics_top=$(BUILD)/checks/em/$(HANDOFF_CONFIG).rpt --em ics_path=$(BUILD)/checks/em/ics_path.rpt \
		--budgets func=$(HANDOFF_REPORTS)/ics_top.func.budgets --budgets shift=$(HANDOFF_REPORTS)/ics_top.shift.budgets \
		$(foreach report,$(EXCEPTION_REPORTS),--exceptions $(basename $(notdir $(report)))=$(report)) \
		--chains $(HANDOFF_TOP_DIR)/scan_chains.txt $(PATH_DIR)/scan_chains.txt --netlist $(HANDOFF_TOP_DIR)/final.v \
		$(foreach report,$(HANDOFF_SLACK_REPORTS),--slack $(report))
