# layout of the ECO revisions
# each revision's layout starts from the finished layout of the revision before it and stands in
# build/REVISION/layout. the patched copy sees every layout under build/NAME as the base's files
# do, through a folder of links, so the base's relative paths hold in its sign-off too
ifneq ($(wildcard .git),)

ECO_THREADS := 6
ECO_START_lcs_eco1 := $(BUILD)
ECO_START_lcs_eco2 := build/lcs_eco1/layout
ECO_START = $(ECO_START_$(REVISION))
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_LAYOUT_PATH = $(abspath $(ECO_LAYOUT))
ECO_SDC = $(ECO_SRC)/constraints/func.sdc

.PHONY: eco eco-start eco-links eco-signoff eco-handoff eco-checks eco-disturbance eco-disturbance-broken

# the layout that a revision starts from, made by its own flow or ECO
eco-start: eco-check-revision
	$(if $(filter $(BUILD),$(ECO_START)),$(MAKE) finish,$(MAKE) eco REVISION=lcs_eco1)

$(ECO_LAYOUT)/eco.digest: FORCE
	@scripts/stamp.sh $@ flow/eco.tcl flow/common.tcl tools/eco_netlist.tcl tools/eco.mk scripts/eco_netlist.py \
	  $(ECO_BUILD)/synth.v $(ECO_START)/finish.odb $(ECO_START)/finish.v $(ECO_START)/scan_chains.txt \
	  $(ECO_SDC) $(SDC_HELPER) $(ECO_BUILD)/platform/$(SRAM).lef ECO_THREADS=$(ECO_THREADS)

# The revision's netlist takes the start layout's scan cells, scan links and clock gate copies
# before it goes into the database, so that only the changed cones differ from it.
$(ECO_LAYOUT)/finish.odb $(ECO_LAYOUT)/finish.def &: $(ECO_LAYOUT)/eco.digest
	ln -sfn ../platform $(ECO_LAYOUT)/platform
	ln -sfn ../synth.v $(ECO_LAYOUT)/synth.v
	scripts/eco_netlist.py --netlist $(ECO_BUILD)/synth.v --layout $(ECO_START)/finish.v \
	  --chains $(ECO_START)/scan_chains.txt --out $(ECO_LAYOUT)/eco_netlist.v | tee $(ECO_LAYOUT)/eco_netlist.log
	$(call run_eco_stage,$(ECO_LAYOUT_PATH),$(abspath $(ECO_START)),$(ECO_BUILD_PATH),$(ECO_SDC))
	@test -f $(ECO_LAYOUT)/finish.odb -a -f $(ECO_LAYOUT)/finish.def || { echo "flow/eco.tcl wrote no finish.odb and finish.def"; exit 1; }

$(ECO_LAYOUT)/gds.digest: $(ECO_LAYOUT)/finish.def FORCE
	@scripts/stamp.sh $@ scripts/gds_merge.py $(ECO_LAYOUT)/finish.def $(ECO_BUILD)/platform/$(SRAM).lef

$(ECO_LAYOUT)/finish.gds: $(ECO_LAYOUT)/gds.digest
	klayout -zz -r scripts/gds_merge.py -rd layout_def=$(ECO_LAYOUT)/finish.def -rd platform=$(ECO_BUILD)/platform -rd out=$@

eco: eco-start eco-synth
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/finish.gds

# build/NAME in the copy for the base and every revision
eco-links: eco-src
	mkdir -p $(ECO_SRC)/build
	ln -sfn ../../../lcs $(ECO_SRC)/build/lcs
	$(foreach revision,$(ECO_REVISIONS),ln -sfn ../../../$(revision)/layout $(ECO_SRC)/build/$(revision);)

# the whole sign-off of the revision, run in its copy; ECO_SIGNOFF_ARGS may narrow it. with
# SIGNOFF_FLAGS=--record the figures go to the copy's runs/signoff.csv, whose row for the
# revision is then committed into runs/signoff.csv
ECO_SIGNOFF_ARGS ?=

eco-signoff: eco-links
	cd $(ECO_SRC) && signoff run signoff/$(REVISION).toml --out ../../signoff/$(REVISION) $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_ARGS)

# the hand-off of the revision, built in its copy from the ECO's layout and sign-off. the copy is
# not a checkout, so the hand-off takes the commit of the sources from here
ECO_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)

eco-handoff: eco-links
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_LAYOUT_PATH) SYNTH_REPORTS=$(ECO_BUILD_PATH)/synth \
	  -o $(ECO_LAYOUT_PATH)/finish.odb -o $(ECO_LAYOUT_PATH)/finish.def -o $(ECO_LAYOUT_PATH)/finish.gds \
	  handoff-revision REVISION=$(REVISION) SIGNOFF_REPORT=$(abspath build/signoff/$(REVISION)) JUDGED_AS=build/$(REVISION) \
	  HANDOFF_COMMIT="$(ECO_COMMIT)" \
	  HANDOFF=$(abspath build/handoff/$(REVISION))

# the project's own checks of the revision, run in its copy on the ECO's layout, and its
# disturbance against the layout it started from
eco-disturbance: eco-check-revision
	scripts/eco_disturbance.py measure --start $(ECO_START)/finish.def --final $(ECO_LAYOUT)/finish.def \
	  --report $(ECO_LAYOUT)/disturbance.txt

eco-checks: eco-links
	status=0; \
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_LAYOUT_PATH) SYNTH_REPORTS=$(ECO_BUILD_PATH)/synth -o $(ECO_LAYOUT_PATH)/finish.odb -k \
	  check-layout scan-sim four-state equivalence-layout || status=1; \
	$(MAKE) --no-print-directory eco-disturbance || status=1; \
	exit $$status

# the disturbance check on a copy of the base layout with 301 cells moved by a site
ECO_BROKEN := build/eco_disturbance_broken

eco-disturbance-broken: $(BUILD)/finish.def
	mkdir -p $(ECO_BROKEN)
	scripts/eco_disturbance.py plant $(BUILD)/finish.def $(ECO_BROKEN)/moved.def --cells 301
	! scripts/eco_disturbance.py measure --start $(BUILD)/finish.def --final $(ECO_BROKEN)/moved.def \
	  | tee $(ECO_BROKEN)/check.log
	grep -q "^FAIL  cells added and moved: 301, over the limit of 300" $(ECO_BROKEN)/check.log

endif
