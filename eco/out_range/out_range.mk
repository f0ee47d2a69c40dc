# Release 2.1: the cancelled-output range flags, as patches to a copy of the release 2.0 RTL and testbench, which
# stay as they are. The copy lives in $(OUT_RANGE_SRC) with the layout of the project's root (rtl/, tb/, tests/cases),
# so that the bench's own file list reads there as it does at the root; its test cases are the model's at release 2.1.

OUT_RANGE_RTL_DIR := $(OUT_RANGE_SRC)/rtl
OUT_RANGE_PATCHES := $(sort $(wildcard eco/out_range/*.patch))
OUT_RANGE_FROZEN := $(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/*.py tb/models/* tb/monitors/*))
OUT_RANGE_MODEL := $(sort $(wildcard model/*.py))
OUT_RANGE_RELEASE := 2.1

.PHONY: out-range-src synth-out-range bench-out-range signoff-ci-out-range

out-range-src: $(OUT_RANGE_SRC)/patched

$(OUT_RANGE_SRC)/src.stamp: FORCE
	$(call content_stamp,$(OUT_RANGE_FROZEN) $(OUT_RANGE_PATCHES) $(OUT_RANGE_MODEL) eco/out_range/out_range.mk,patch -p1; \
		release $(OUT_RANGE_RELEASE))

# Copy the frozen sources, apply every patch of the change, failing on any hunk that does not apply cleanly, and
# generate the release's test cases from the model
$(OUT_RANGE_SRC)/patched: $(OUT_RANGE_SRC)/src.stamp
	rm -rf $(OUT_RANGE_SRC)/rtl $(OUT_RANGE_SRC)/tb $(OUT_RANGE_SRC)/tests $@
	mkdir -p $(OUT_RANGE_SRC)/tests
	cp -r rtl tb $(OUT_RANGE_SRC)/
	$(foreach patch,$(OUT_RANGE_PATCHES),patch -p1 -F0 -N --no-backup-if-mismatch -d $(OUT_RANGE_SRC) < $(patch) &&) true
	@if find $(OUT_RANGE_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "out_range: a patch left rejects" >&2; exit 1; fi
	sed -e 's#^\(-y \|+incdir+\)\?\(rtl\|tb/\)#\1$(OUT_RANGE_SRC)/\2#' $(OUT_RANGE_SRC)/tb/ics_top_tb.f > $(OUT_RANGE_SRC)/ics_top_tb.f
	cd model && OMP_NUM_THREADS=1 python3 gen_cases.py --release $(OUT_RANGE_RELEASE) --out $(abspath $(OUT_RANGE_SRC))/tests/cases
	touch $@

# Synthesize the patched top with the partition as a hardened block, as the release 2.0 top is
OUT_RANGE_RTL = $(addprefix $(OUT_RANGE_RTL_DIR)/,$(notdir $(TOP_RTL)))
OUT_RANGE_NETLIST := $(OUT_RANGE_DIR)/synth.v

synth-out-range: $(OUT_RANGE_NETLIST)

$(OUT_RANGE_DIR)/synth.stamp: $(OUT_RANGE_SRC)/patched FORCE
	$(call content_stamp,$(OUT_RANGE_RTL) $(OUT_RANGE_RTL_DIR)/ics_params.vh $(TOP_SDC) $(TOP_SDC_READS) tools/synth.tcl \
		$(wildcard $(PATH_VIEW_LIB)),$(SYNTH_RUN) $(OUT_RANGE_RTL))

$(OUT_RANGE_NETLIST): $(OUT_RANGE_DIR)/synth.stamp
	@printf '%s\n' $(OUT_RANGE_RTL) > $(OUT_RANGE_DIR)/rtl.f
	$(SYNTH_RUN) design=ics_top out=$(OUT_RANGE_DIR) files=$(OUT_RANGE_DIR)/rtl.f include=$(OUT_RANGE_RTL_DIR) sdc=$(TOP_SDC) \
		box=ics_path box_lib=$(PATH_VIEW_LIB) 2>&1 | tee $(OUT_RANGE_DIR)/synth.log
	@cat $(OUT_RANGE_DIR)/synth.counts.txt

# The patched bench with the monitors that are bound into the design, as bench-monitors runs the frozen one
OUT_RANGE_BENCH_DIR := $(BUILD)/bench-out-range
bench-out-range: $(OUT_RANGE_SRC)/patched
	@mkdir -p $(OUT_RANGE_BENCH_DIR)
	$(VERILATOR_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ics_top_tb \
		-f $(OUT_RANGE_SRC)/ics_top_tb.f --Mdir $(OUT_RANGE_BENCH_DIR)/obj -o bench > $(OUT_RANGE_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(OUT_RANGE_BENCH_DIR)/build.log; exit 1; }
	# Each run's log is named after its plusargs, whose case folder holds slashes, so make those folders first
	python3 -c 'import json, pathlib, sys; [(pathlib.Path(sys.argv[2]) / ",".join(word.lstrip("+") for word in entry.split())).parent.mkdir(parents=True, exist_ok=True) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		designs/ics_top_out_range.json $(OUT_RANGE_BENCH_DIR)/runs
	python3 tb/run_bench.py $(OUT_RANGE_BENCH_DIR)/obj/bench designs/ics_top_out_range.json $(OUT_RANGE_BENCH_DIR)/runs

signoff-ci-out-range: $(OUT_RANGE_SRC)/patched
	$(SIGNOFF) run signoff/ics_top_out_range.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/ci-out-range
