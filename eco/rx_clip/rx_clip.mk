# Release 1.1: the receive clip flags, as patches to a copy of the frozen RTL and testbench.
# The copy lives in $(RX_CLIP_SRC) with the layout of the project's root (rtl/, tb/), so that the bench's own file
# list reads there as it does at the root.

RX_CLIP_RTL_DIR := $(RX_CLIP_SRC)/rtl
RX_CLIP_PATCHES := $(wildcard eco/rx_clip/*.patch)
RX_CLIP_FROZEN := $(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/*.py tb/models/* tb/monitors/*))

.PHONY: rx-clip-src synth-rx-clip bench-rx-clip signoff-ci-rx-clip

rx-clip-src: $(RX_CLIP_SRC)/patched

$(RX_CLIP_SRC)/src.stamp: FORCE
	$(call content_stamp,$(RX_CLIP_FROZEN) $(RX_CLIP_PATCHES) eco/rx_clip/rx_clip.mk,patch -p1)

# Copy the frozen sources and apply every patch of the change, failing on any hunk that does not apply cleanly
$(RX_CLIP_SRC)/patched: $(RX_CLIP_SRC)/src.stamp
	rm -rf $(RX_CLIP_SRC)/rtl $(RX_CLIP_SRC)/tb $@
	mkdir -p $(RX_CLIP_SRC)
	cp -r rtl tb $(RX_CLIP_SRC)/
	$(foreach patch,$(RX_CLIP_PATCHES),patch -p1 -F0 -N --no-backup-if-mismatch -d $(RX_CLIP_SRC) < $(patch) &&) true
	@if find $(RX_CLIP_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rx_clip: a patch left rejects" >&2; exit 1; fi
	sed -e 's#^\(-y \|+incdir+\)\?\(rtl\|tb/\)#\1$(RX_CLIP_SRC)/\2#' $(RX_CLIP_SRC)/tb/ics_top_tb.f > $(RX_CLIP_SRC)/ics_top_tb.f
	touch $@

# Synthesize the patched top with the partition as a hardened block, as the frozen top is
RX_CLIP_RTL = $(addprefix $(RX_CLIP_RTL_DIR)/,$(notdir $(TOP_RTL)))
RX_CLIP_NETLIST := $(RX_CLIP_DIR)/synth.v

synth-rx-clip: $(RX_CLIP_NETLIST)

$(RX_CLIP_DIR)/synth.stamp: $(RX_CLIP_SRC)/patched FORCE
	$(call content_stamp,$(RX_CLIP_RTL) $(RX_CLIP_RTL_DIR)/ics_params.vh $(TOP_SDC) $(TOP_SDC_READS) tools/synth.tcl \
		$(wildcard $(PATH_VIEW_LIB)),$(SYNTH_RUN) $(RX_CLIP_RTL))

$(RX_CLIP_NETLIST): $(RX_CLIP_DIR)/synth.stamp
	@printf '%s\n' $(RX_CLIP_RTL) > $(RX_CLIP_DIR)/rtl.f
	$(SYNTH_RUN) design=ics_top out=$(RX_CLIP_DIR) files=$(RX_CLIP_DIR)/rtl.f include=$(RX_CLIP_RTL_DIR) sdc=$(TOP_SDC) \
		box=ics_path box_lib=$(PATH_VIEW_LIB) 2>&1 | tee $(RX_CLIP_DIR)/synth.log
	@cat $(RX_CLIP_DIR)/synth.counts.txt

# The patched bench with the monitors that are bound into the design, as bench-monitors runs the frozen one
RX_CLIP_BENCH_DIR := $(BUILD)/bench-rx-clip
bench-rx-clip: $(RX_CLIP_SRC)/patched
	@mkdir -p $(RX_CLIP_BENCH_DIR)
	cd $(RX_CLIP_SRC) && $(VERILATOR_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module ics_top_tb -f tb/ics_top_tb.f --Mdir $(abspath $(RX_CLIP_BENCH_DIR))/obj -o bench \
		> $(abspath $(RX_CLIP_BENCH_DIR))/build.log 2>&1 || { tail -n 20 $(abspath $(RX_CLIP_BENCH_DIR))/build.log; exit 1; }
	python3 tb/run_bench.py $(RX_CLIP_BENCH_DIR)/obj/bench designs/ics_top_rx_clip.json $(RX_CLIP_BENCH_DIR)/runs

signoff-ci-rx-clip: $(RX_CLIP_SRC)/patched
	$(SIGNOFF) run signoff/ics_top_rx_clip.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/ci-rx-clip
