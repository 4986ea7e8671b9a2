# Release 1.2 sources: release 1.1's rtl/ and tb/ copied to build/eco/src with the ECO's patches applied

ECO_SOURCE := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# The stamp changes only with the content of the patches or of release 1.1's sources.
build/stamps/eco_source.sha: FORCE
	scripts/stamp.sh $@ $(ECO_PATCHES) $(sort $(shell find rtl tb -type f))

# The copied files are touched after the done mark, so that they are never older than it.
$(ECO_SOURCE)/patched: build/stamps/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@
	find $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb -type f -exec touch {} +

$(ECO_SOURCE)/rtl/%.sv: $(ECO_SOURCE)/patched
	@test -f $@

$(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/patched
	@test -f $@

.PHONY: eco-src bench-eco
eco-src: $(ECO_SOURCE)/patched

# Testbench, mutation check and coverage of both ECO configurations, side by side as in make bench.
# The runs write to folders of their own, so that they leave a full sign-off run of the ECO alone.
BENCH_ECO_CORES ?= 4

bench-eco: $(ECO_SOURCE)/patched
	mkdir -p build
	$(SIGNOFF) run -j $(BENCH_ECO_CORES) signoff/pac_slice_eco.toml --only $(BENCH_CHECKS) \
		--out build/signoff/bench_pac_slice_eco > build/bench_pac_slice_eco.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run -j $(BENCH_ECO_CORES) signoff/pac_top_eco.toml --only $(BENCH_CHECKS) \
		--out build/signoff/bench_pac_top_eco > build/bench_pac_top_eco.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	tail -n 25 build/bench_pac_slice_eco.log build/bench_pac_top_eco.log; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]
