# Release 3.0 source: the locked release 2.0 RTL and testbench, which stay as they are, copied with the patches of
# each later change applied in order. The copy in $(SRC) has the layout of the project's root (rtl/, tb/,
# tests/cases), so that the bench's own file list reads there as it does at the root, and its test cases are the
# model's at the release.

RELEASE := 3.0
RELEASE_PATCHES := eco/out_range/rtl.patch eco/out_range/tb.patch changes/reset_views/rtl.patch \
	$(wildcard changes/reset_views/tb.patch)
SRC := $(BUILD)/src
SRC_RTL_DIR := $(SRC)/rtl
SRC_FROZEN := $(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/*.py tb/models/* tb/monitors/*))
SRC_MODEL := $(sort $(wildcard model/*.py))

# Modules that the patches add
SRC_NEW_RTL := $(filter-out $(wildcard rtl/*.v),$(shell sed -n 's#^+++ b/\(rtl/[^ \t]*\.v\)$$#\1#p' $(RELEASE_PATCHES)))

.PHONY: release-src
release-src: $(SRC)/patched

$(SRC)/src.stamp: FORCE
	$(call content_stamp,$(SRC_FROZEN) $(RELEASE_PATCHES) $(SRC_MODEL) changes/release.mk,patch -p1; release $(RELEASE))

# Copy the frozen sources, apply every patch in order, failing on any hunk that does not apply cleanly, and
# generate the release's test cases from the model
$(SRC)/patched: $(SRC)/src.stamp
	rm -rf $(SRC)/rtl $(SRC)/tb $(SRC)/tests $@
	mkdir -p $(SRC)/tests
	cp -r rtl tb $(SRC)/
	$(foreach patch,$(RELEASE_PATCHES),patch -p1 -F0 -N --no-backup-if-mismatch -d $(SRC) < $(patch) &&) true
	@if find $(SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "release-src: a patch left rejects" >&2; exit 1; fi
	sed -e 's#^\(-y \|+incdir+\)\?\(rtl\|tb/\)#\1$(SRC)/\2#' $(SRC)/tb/ics_top_tb.f > $(SRC)/ics_top_tb.f
	cd model && OMP_NUM_THREADS=1 python3 gen_cases.py --release $(RELEASE) --out $(abspath $(SRC))/tests/cases
	touch $@
