# layout of the ECO revisions
# each revision's layout starts from the finished layout of the revision before it and stands in
# build/REVISION/layout. the patched copy sees every layout under build/NAME as the base's files
# do, through a folder of links, so the base's relative paths hold in its sign-off too
ifneq ($(wildcard .git),)

ECO_THREADS := 6
ECO_TLEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
ECO_START_lcs_eco1 := $(BUILD)
ECO_START_lcs_eco2 := build/lcs_eco1/layout
ECO_START_lcs_eco1_metal := $(BUILD)
ECO_KIND_lcs_eco1_metal := metal
ECO_START = $(ECO_START_$(REVISION))
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_LAYOUT_PATH = $(abspath $(ECO_LAYOUT))
ECO_SDC = $(ECO_SRC)/constraints/func.sdc

.PHONY: eco eco-start eco-links eco-signoff eco-handoff eco-checks eco-disturbance eco-disturbance-broken eco-base-layers \
  eco-base-layers-broken eco-landings-broken eco-splice-broken

# the layout that a revision starts from, made by its own flow or ECO
eco-start: eco-check-revision
	$(if $(filter $(BUILD),$(ECO_START)),$(MAKE) finish,$(MAKE) eco REVISION=lcs_eco1)

ifeq ($(ECO_KIND_$(REVISION)),metal)
# A metal-only revision binds the cells that the netlist update adds to free spares of the start
# layout, each on the spare type of its own function where the set has one for every new cell, or
# else mapped by synthesis onto the spare types, and routes the changed nets on met2 to met4 in a scratch
# layout that holds every other wire, so that every cell and every wire below met2 stays.
SPARE_TYPES = $(sort $(addprefix sky130_fd_sc_hd__,$(shell awk '!/^\#/ && NF == 3 {print $$2}' flow/spare_cells.txt)))

$(ECO_LAYOUT)/eco.digest: FORCE
	@scripts/stamp.sh $@ flow/eco_metal_patch.tcl flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_finish.tcl \
	  flow/common.tcl flow/spare_cells.txt flow/eco_patch.sdc tools/eco_netlist.tcl tools/eco.mk scripts/eco_netlist.py scripts/eco_spare_map.py \
	  scripts/eco_wiring.py $(ECO_BUILD)/synth.v $(ECO_START)/finish.odb $(ECO_START)/finish.def $(ECO_START)/finish.v \
	  $(ECO_START)/scan_chains.txt $(ECO_START)/programmable_nets.txt $(ECO_START)/programmable_pins.txt \
	  $(ECO_SDC) $(SDC_HELPER) $(ECO_BUILD)/platform/$(SRAM).lef ECO_THREADS=$(ECO_THREADS)

$(ECO_LAYOUT)/finish.odb $(ECO_LAYOUT)/finish.def &: $(ECO_LAYOUT)/eco.digest
	ln -sfn ../platform $(ECO_LAYOUT)/platform
	ln -sfn ../synth.v $(ECO_LAYOUT)/synth.v
	scripts/eco_netlist.py --netlist $(ECO_BUILD)/synth.v --layout $(ECO_START)/finish.v \
	  --chains $(ECO_START)/scan_chains.txt --out $(ECO_LAYOUT)/eco_netlist.v | tee $(ECO_LAYOUT)/eco_netlist.log
	$(call run_eco_metal_script,eco_metal_patch,$(ECO_LAYOUT_PATH),$(ECO_BUILD_PATH),\
	  LCS_ECO_START=$(ECO_START)/finish.odb LCS_ECO_NETLIST=$(ECO_LAYOUT)/eco_netlist.v LCS_ECO_PATCH=$(ECO_LAYOUT)/patch.txt)
	scripts/eco_spare_map.py logic --patch $(ECO_LAYOUT)/patch.txt --lib $(KIT_LIB) \
	  --out $(ECO_LAYOUT)/patch_logic.v --names $(ECO_LAYOUT)/patch_ports.txt
	$(call map_onto_spares,$(ECO_LAYOUT)/patch_logic.v,$(SPARE_TYPES),$(ECO_LAYOUT)/patch_mapped.v,flow/eco_patch.sdc)
	{ scripts/eco_spare_map.py substitute --patch $(ECO_LAYOUT)/patch.txt --lib $(KIT_LIB) --types $(SPARE_TYPES) \
	    --out $(ECO_LAYOUT)/gates.txt || \
	  scripts/eco_spare_map.py gates --mapped $(ECO_LAYOUT)/patch_mapped.v --names $(ECO_LAYOUT)/patch_ports.txt \
	    --types $(SPARE_TYPES) --out $(ECO_LAYOUT)/gates.txt; } | tee $(ECO_LAYOUT)/gates.log
	scripts/eco_wiring.py landings --tlef $(ECO_TLEF) --def $(ECO_START)/finish.def \
	  --nets $(ECO_START)/programmable_nets.txt --pins $(ECO_START)/programmable_pins.txt \
	  --usable $(ECO_LAYOUT)/usable_spares.txt | tee $(ECO_LAYOUT)/landings.log
	$(call run_eco_metal_script,eco_metal,$(ECO_LAYOUT_PATH),$(ECO_BUILD_PATH),\
	  LCS_ECO_START=$(ECO_START)/finish.odb LCS_ECO_NETLIST=$(ECO_LAYOUT)/eco_netlist.v \
	  LCS_ECO_GATES=$(ECO_LAYOUT)/gates.txt LCS_ECO_USABLE=$(ECO_LAYOUT)/usable_spares.txt)
	scripts/eco_wiring.py scratch --tlef $(ECO_TLEF) --start $(ECO_START)/finish.def --bound $(ECO_LAYOUT)/bound.def \
	  --changes $(ECO_LAYOUT)/changed_nets.txt --out $(ECO_LAYOUT)/scratch.def | tee $(ECO_LAYOUT)/scratch.log
	$(call run_eco_metal_script,eco_metal_route,$(ECO_LAYOUT_PATH),$(ECO_BUILD_PATH),\
	  LCS_ECO_SCRATCH=$(ECO_LAYOUT)/scratch.def LCS_ECO_SCRATCH_ROUTED=$(ECO_LAYOUT)/scratch_routed.def)
	scripts/eco_wiring.py splice --tlef $(ECO_TLEF) --start $(ECO_START)/finish.def --bound $(ECO_LAYOUT)/bound.def \
	  --changes $(ECO_LAYOUT)/changed_nets.txt --routed $(ECO_LAYOUT)/scratch_routed.def --out $(ECO_LAYOUT)/spliced.def \
	  | tee $(ECO_LAYOUT)/splice.log
	$(call run_eco_metal_script,eco_metal_finish,$(ECO_LAYOUT_PATH),$(ECO_BUILD_PATH),\
	  LCS_ECO_SPLICED=$(ECO_LAYOUT)/spliced.def LCS_ECO_CHANGED=$(ECO_LAYOUT)/changed_nets.txt LCS_SDC=$(ECO_SDC))
	cp $(ECO_START)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	@test -f $(ECO_LAYOUT)/finish.odb -a -f $(ECO_LAYOUT)/finish.def || { echo "flow/eco_metal_finish.tcl wrote no finish.odb and finish.def"; exit 1; }

else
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

endif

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
	$(if $(filter metal,$(ECO_KIND_$(REVISION))),$(MAKE) --no-print-directory eco-base-layers || status=1;) \
	exit $$status

# the base layers of a metal-only revision's merged GDS against its start's: every layer but the
# wiring layers that the change may alter
METAL_LAYERS := 69/*,70/*,71/5,71/16,71/20

eco-base-layers: eco-check-revision
	klayout -zz -r scripts/gds_base_layers.py -rd start=$(ECO_START)/finish.gds -rd final=$(ECO_LAYOUT)/finish.gds \
	  -rd metal="$(METAL_LAYERS)" -rd report=$(ECO_LAYOUT)/base_layers.txt

# the check on the all-layer ECO 1 against the base, whose new cells change the base layers;
# the all-layer revision is built first, so that the check runs from an empty build folder too
eco-base-layers-broken: $(BUILD)/finish.gds
	$(MAKE) eco REVISION=lcs_eco1
	mkdir -p build/eco_base_layers_broken
	! klayout -zz -r scripts/gds_base_layers.py -rd start=$(BUILD)/finish.gds -rd final=build/lcs_eco1/layout/finish.gds \
	  -rd metal="$(METAL_LAYERS)" -rd report=build/eco_base_layers_broken/check.txt > /dev/null
	grep -q "^FAIL: .*67/20 differs in [0-9]* polygons" build/eco_base_layers_broken/check.txt
	grep -q "^FAIL: .*68/20 differs in [0-9]* polygons" build/eco_base_layers_broken/check.txt

# the landing check on a copy of the base layout in which one quantizer pin's stub lost its via
# up to met2, so that the pin is reached by no stub of its own
LANDINGS_BROKEN := build/eco_landings_broken

eco-landings-broken: $(BUILD)/finish.def
	mkdir -p $(LANDINGS_BROKEN)
	net=$$(awk '!/^#/ && !/^spare_/ {print; exit}' $(BUILD)/programmable_nets.txt); \
	scripts/break_stub.py $(BUILD)/finish.def $$net $(LANDINGS_BROKEN)/finish.def
	! scripts/eco_wiring.py landings --tlef $(ECO_TLEF) --def $(LANDINGS_BROKEN)/finish.def \
	  --nets $(BUILD)/programmable_nets.txt --pins $(BUILD)/programmable_pins.txt > $(LANDINGS_BROKEN)/check.log
	grep -q "^FAIL  .*is not reached by a stub of its own" $(LANDINGS_BROKEN)/check.log
	grep -q " 1 pins of the design without a stub of their own" $(LANDINGS_BROKEN)/check.log

# the splice of the metal-only revision against a copy of the base layout in which a spare net
# of the spine, which the revision does not change, lost a via: the splice must find that net's
# wiring differing from the start's
SPLICE_BROKEN := build/eco_splice_broken
METAL_LAYOUT := build/lcs_eco1_metal/layout

eco-splice-broken: $(BUILD)/finish.def
	$(MAKE) eco REVISION=lcs_eco1_metal
	mkdir -p $(SPLICE_BROKEN)
	scripts/break_stub.py $(BUILD)/finish.def spare_spine_0_0_out $(SPLICE_BROKEN)/start.def
	! scripts/eco_wiring.py splice --tlef $(ECO_TLEF) --start $(SPLICE_BROKEN)/start.def --bound $(METAL_LAYOUT)/bound.def \
	  --changes $(METAL_LAYOUT)/changed_nets.txt --routed $(METAL_LAYOUT)/scratch_routed.def \
	  --out $(SPLICE_BROKEN)/spliced.def > $(SPLICE_BROKEN)/check.log 2>&1
	grep -q "net spare_spine_0_0_out keeps its pins but its wiring differs from the start layout" $(SPLICE_BROKEN)/check.log

# the disturbance check on a copy of the base layout with 301 cells moved by a site
ECO_BROKEN := build/eco_disturbance_broken

eco-disturbance-broken: $(BUILD)/finish.def
	mkdir -p $(ECO_BROKEN)
	scripts/eco_disturbance.py plant $(BUILD)/finish.def $(ECO_BROKEN)/moved.def --cells 301
	! scripts/eco_disturbance.py measure --start $(BUILD)/finish.def --final $(ECO_BROKEN)/moved.def \
	  | tee $(ECO_BROKEN)/check.log
	grep -q "^FAIL  cells added and moved: 301, over the limit of 300" $(ECO_BROKEN)/check.log

endif
