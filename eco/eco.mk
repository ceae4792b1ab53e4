# functional ECO revisions
# each revision is a copy of the committed sources with the patches of every revision up to it
# applied in order, built and checked by the copy's own make targets. the rules stand only in a
# git checkout, so the copy's own Makefile does not define them again
ifneq ($(wildcard .git),)

ECO_REVISIONS := lcs_eco1 lcs_eco2 lcs_eco1_metal
ECO_CHAIN_lcs_eco1 := lcs_eco1
ECO_CHAIN_lcs_eco2 := lcs_eco1 lcs_eco2
ECO_CHAIN_lcs_eco1_metal := lcs_eco1

ECO_BUILD = build/$(REVISION)
ECO_SRC = $(ECO_BUILD)/src
ECO_BUILD_PATH = $(abspath $(ECO_BUILD))
ECO_PATCHES = $(foreach revision,$(ECO_CHAIN_$(REVISION)),eco/$(revision)/design.patch eco/$(revision)/doc.patch \
  $(wildcard eco/$(revision)/bench.patch))
ECO_COPIED := rtl tb model tests design.json signoff doc constraints Makefile tools scripts flow eco \
  runs/signoff.csv
ECO_SOURCES = $(shell git ls-files -- $(ECO_COPIED))

# the copy's make runs with its results outside the copy, in the revision's build folder
ECO_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD_PATH) SYNTH_REPORTS=$(ECO_BUILD_PATH)/synth

.PHONY: eco-check-revision eco-src eco-bench eco-synth eco-equivalence eco-model-test eco-clean

eco-check-revision:
	@test -n "$(ECO_CHAIN_$(REVISION))" || { echo "eco: REVISION=$(REVISION), expected one of $(ECO_REVISIONS)"; exit 1; }

# patched copy
$(ECO_BUILD)/src.digest: eco-check-revision FORCE
	@scripts/stamp.sh $@ $(ECO_SOURCES) $(ECO_PATCHES) "ECO_PATCHES=$(ECO_PATCHES)"

# --fuzz=0 and --forward make a patch fail unless each hunk's context matches exactly.
# the frame cases are then regenerated in the copy by its own generator and model, so those
# whose contours the revision changes carry the revision's contours
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.digest
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "eco: copying $(words $(ECO_SOURCES)) committed files to $(ECO_SRC)"
	@cp --parents -p -t $(ECO_SRC) $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -i $(CURDIR)/$$patch || \
	    { echo "eco: $$patch does not apply cleanly"; exit 1; }; \
	done
	cd $(ECO_SRC) && python3 tests/cases/gen_frames.py --out tests/cases
	touch $@

eco-src: $(ECO_BUILD)/src.done

# the bench of the copy, with its report beside the copy. the lock is checked by the base's own
# run; in the copy it is not applicable
eco-bench: $(ECO_BUILD)/src.done
	cd $(ECO_SRC) && signoff run signoff/lcs.toml --only design,bench --out ../signoff_bench

eco-model-test: $(ECO_BUILD)/src.done
	$(ECO_MAKE) model-test

# synthesis of the patched RTL with the base's settings, into build/REVISION/synth.v
eco-synth: $(ECO_BUILD)/src.done
	$(ECO_MAKE) synth

# proof of that netlist against the patched RTL
eco-equivalence: eco-synth
	$(ECO_MAKE) equivalence

eco-clean: eco-check-revision
	rm -rf $(ECO_BUILD)

endif
