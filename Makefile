SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := lcs
BUILD := build/lcs
SYNTH_REPORTS := build/synth
LCS_THREADS := 8
SYNTH_THREADS := 8

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
KIT_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
KIT_SRAM_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib

FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
LAYOUT_LEFS := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
LAYOUT_GDS := $(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

PLATFORM := $(BUILD)/platform
SRAM_VIEWS := $(PLATFORM)/$(SRAM).lef $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
SIGNOFF_CONFIG := signoff/lcs.toml

STAGES := floorplan pdn place cts route finish

# floorplan variant (see flow/floorplan.tcl)
LCS_FLOORPLAN ?= a
export LCS_FLOORPLAN
STAGE_SETTINGS_floorplan = LCS_FLOORPLAN=$(LCS_FLOORPLAN)
STAGE_SETTINGS_place = flow/spares.tcl flow/spare_cells.txt
FLOW_SHARED := $(filter-out $(STAGES:%=flow/%.tcl) flow/views.tcl flow/congestion.tcl flow/eco.tcl flow/eco_metal%.tcl \
  flow/spares.tcl,$(sort $(wildcard flow/*.tcl)))

include tools/tools.mk
include tools/views.mk
include tools/bench.mk
include tools/eco.mk

.PHONY: all synth $(STAGES) congestion-raw eco-room early bench function model-test ci signoff signoff-run negatives equivalence check-floorplan picture doc-pictures gds views check-views check-views-broken handoff handoff-revision scan-sim scan-sim-broken power-sources clean FORCE

all: finish

# run-time sram views
$(BUILD)/platform.digest: FORCE
	@scripts/stamp.sh $@ scripts/sram_views.tcl $(KIT_SRAM_LEF) $(KIT_SRAM_LIB)

$(SRAM_VIEWS) &: $(BUILD)/platform.digest
	tclsh scripts/sram_views.tcl $(PLATFORM)

# synthesis
$(BUILD)/synth.digest: $(SRAM_VIEWS) FORCE
	@scripts/stamp.sh $@ tools/synth.tcl tools/tools.mk $(RTL) $(SDC) $(SDC_HELPER) $(KIT_LIB) $(TECH_LEF) \
	  $(CELL_LEF) $(SRAM_VIEWS) "RTL=$(RTL)" SYNTH_THREADS=$(SYNTH_THREADS)

$(BUILD)/synth.v: $(BUILD)/synth.digest
	$(call synthesize,$@,$(SYNTH_REPORTS))
	tclsh scripts/unit_cells.tcl $@ > $(SYNTH_REPORTS)/units.txt

synth: $(BUILD)/synth.v

# layout stages
# each reads the database of the stage before it (floorplan reads the netlist) and writes its own
# database and a DEF for sign-off; it reruns only when the content of one of its inputs changed
define layout_stage
$(BUILD)/$(1).digest: $(2) $(SRAM_VIEWS) FORCE
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl: not yet written"; exit 1; }
	@scripts/stamp.sh $$@ flow/$(1).tcl $(FLOW_SHARED) $(2) $(SDC) $(SDC_HELPER) $(SRAM_VIEWS) tools/tools.mk \
	  LCS_THREADS=$(LCS_THREADS) $(STAGE_SETTINGS_$(1))

$(BUILD)/$(1).odb $(BUILD)/$(1).def &: $(BUILD)/$(1).digest
	$(call run_stage,$(1))
	@test -f $(BUILD)/$(1).odb -a -f $(BUILD)/$(1).def || { echo "flow/$(1).tcl wrote no $(BUILD)/$(1).odb and $(BUILD)/$(1).def"; exit 1; }

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,cts,$(BUILD)/place.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,finish,$(BUILD)/route.odb))

# gds
$(BUILD)/gds.digest: $(BUILD)/finish.def $(SRAM_VIEWS) FORCE
	@scripts/stamp.sh $@ scripts/gds_merge.py $(BUILD)/finish.def $(SRAM_VIEWS)

$(BUILD)/finish.gds: $(BUILD)/gds.digest
	klayout -zz -r scripts/gds_merge.py -rd layout_def=$(BUILD)/finish.def -rd platform=$(PLATFORM) -rd out=$@

finish: $(BUILD)/finish.gds

gds: $(BUILD)/finish.gds

# hand-off views
# each timing model is written in a session with its one corner loaded, since a session with
# several corners mixes their delays into every model
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_COPIES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).def $(VIEWS)/$(TOP).v
VIEW_FILES := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.lib)) \
  $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef) $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc) \
  $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pg.v $(VIEW_COPIES)

$(VIEWS)/views.digest: $(BUILD)/finish.gds FORCE
	@scripts/stamp.sh $@ flow/views.tcl tools/views.mk $(BUILD)/finish.odb $(BUILD)/finish.def $(BUILD)/finish.v \
	  $(BUILD)/finish.gds constraints/func.sdc constraints/shift.sdc $(SDC_HELPER) $(SRAM_VIEWS) $(TECH_LEF)

# The parasitics come from OpenROAD's extractor on the finished DEF, with the kit's RC rules and
# cut resistances, which reproduces the sign-off's own files; the router's extractor read 8.5%
# more wire capacitance at ss.
VIEW_RULES_ss := max
VIEW_RULES_tt := nom
VIEW_RULES_ff := min

define view_parasitics
$(VIEWS)/$(TOP)_$(1).spef: $(VIEWS)/views.digest scripts/extract_spef.tcl
	mkdir -p $(VIEWS)
	LCS_LEFS="$(LAYOUT_LEFS) $(PLATFORM)/$(SRAM).lef" LCS_DEF=$(BUILD)/finish.def LCS_TECH_LEF=$(TECH_LEF) \
	  LCS_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEW_RULES_$(1)).calibre \
	  LCS_SPEF=$$@ timeout 1800 openroad -no_init -exit scripts/extract_spef.tcl > $(VIEWS)/$(1)_parasitics.log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(corner))))

define view_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib $(if $(filter ss,$(2)),$(VIEWS)/$(TOP)_$(1).sdc) &: $(VIEWS)/views.digest $(VIEWS)/$(TOP)_$(2).spef
	$$(call write_view,$(2),$(1),$(VIEWS))
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pg.v &: $(VIEWS)/views.digest
	$(call write_view,abstract,func,$(VIEWS))

$(VIEW_COPIES) &: $(VIEWS)/views.digest
	cp $(BUILD)/finish.gds $(VIEWS)/$(TOP).gds
	cp $(BUILD)/finish.def $(VIEWS)/$(TOP).def
	cp $(BUILD)/finish.v $(VIEWS)/$(TOP).v

views: $(VIEW_FILES)

# the views against the layout: pins, size and layers of the abstract, ports of the netlists and
# models, the cells and supply pins of the netlist with supplies, and the slack of every port in each model against flat timing of the layout at its
# corner, both read by OpenSTA rather than by the tool that wrote the models
VIEW_CHECK := $(VIEWS)/check
VIEW_LOAD := 0.05
VIEW_LIBRARY_ss := ss_100C_1v60
VIEW_LIBRARY_tt := tt_025C_1v80
VIEW_LIBRARY_ff := ff_n40C_1v95
VIEW_SLACKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEW_CHECK)/flat_$(mode)_$(corner).txt $(VIEW_CHECK)/model_$(mode)_$(corner).txt))

$(VIEW_CHECK)/wrapper.v: $(VIEWS)/$(TOP).v
	mkdir -p $(VIEW_CHECK)
	scripts/check_views.py wrapper --netlist $< --out $@

# $(1) mode, $(2) corner, $(3) model, $(4) slacks file
flat_slacks = LCS_SIDE=flat LCS_LEFS="$(LAYOUT_LEFS) $(PLATFORM)/$(SRAM).lef" \
  LCS_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(VIEW_LIBRARY_$(2)).lib $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib" \
  LCS_DEF=$(VIEWS)/$(TOP).def LCS_SPEF=$(VIEWS)/$(TOP)_$(2).spef LCS_SDC=constraints/$(1).sdc LCS_LOAD=$(VIEW_LOAD) \
  LCS_SLACKS=$(4) timeout 1800 openroad -no_init -threads 4 -exit scripts/view_slacks.tcl > $(4:.txt=.log)
model_slacks = LCS_SIDE=model LCS_MODEL=$(3) LCS_WRAPPER=$(VIEW_CHECK)/wrapper.v LCS_SDC=constraints/$(1).sdc \
  LCS_LOAD=$(VIEW_LOAD) LCS_SLACKS=$(4) timeout 600 sta -no_init -exit scripts/view_slacks.tcl > $(4:.txt=.log)

define view_check
$(VIEW_CHECK)/flat_$(1)_$(2).txt: $(VIEWS)/$(TOP)_$(2).spef $(VIEWS)/$(TOP).def scripts/view_slacks.tcl
	mkdir -p $(VIEW_CHECK)
	$$(call flat_slacks,$(1),$(2),,$$@)

$(VIEW_CHECK)/model_$(1)_$(2).txt: $(VIEWS)/$(TOP)_$(1)_$(2).lib $(VIEW_CHECK)/wrapper.v scripts/view_slacks.tcl
	$$(call model_slacks,$(1),$(2),$$<,$$@)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(mode),$(corner)))))

# the resolved constraints against the project's own, on the layout at ss: $(1) constraints, $(2) slacks file
sdc_slacks = LCS_LEFS="$(LAYOUT_LEFS) $(PLATFORM)/$(SRAM).lef" \
  LCS_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(VIEW_LIBRARY_ss).lib $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib" \
  LCS_DEF=$(VIEWS)/$(TOP).def LCS_SPEF=$(VIEWS)/$(TOP)_ss.spef LCS_SDC=$(1) LCS_SLACKS=$(2) \
  timeout 1800 openroad -no_init -threads 4 -exit scripts/sdc_slacks.tcl > $(2:.txt=.log)

define view_sdc_check
$(VIEW_CHECK)/sdc_$(1)_original.txt: constraints/$(1).sdc $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP).def scripts/sdc_slacks.tcl
	mkdir -p $(VIEW_CHECK)
	$$(call sdc_slacks,$$<,$$@)

$(VIEW_CHECK)/sdc_$(1)_resolved.txt: $(VIEWS)/$(TOP)_$(1).sdc $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP).def scripts/sdc_slacks.tcl
	mkdir -p $(VIEW_CHECK)
	$$(call sdc_slacks,$$<,$$@)
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_check,$(mode))))

VIEW_SDC_SLACKS := $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK)/sdc_$(mode)_original.txt $(VIEW_CHECK)/sdc_$(mode)_resolved.txt)

check-views: $(VIEW_FILES) $(VIEW_SLACKS) $(VIEW_SDC_SLACKS)
	scripts/check_views.py views --views $(VIEWS) --layout-def $(BUILD)/finish.def --modes $(VIEW_MODES) \
	  --corners $(VIEW_CORNERS) | tee $(VIEW_CHECK)/views.txt
	status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  scripts/check_views.py slacks --flat $(VIEW_CHECK)/flat_$${mode}_$${corner}.txt \
	    --model $(VIEW_CHECK)/model_$${mode}_$${corner}.txt --mode $$mode \
	    | tee $(VIEW_CHECK)/slacks_$${mode}_$${corner}.txt || status=1; \
	done; done; \
	for mode in $(VIEW_MODES); do \
	  scripts/check_views.py sdc --original $(VIEW_CHECK)/sdc_$${mode}_original.txt \
	    --resolved $(VIEW_CHECK)/sdc_$${mode}_resolved.txt | tee $(VIEW_CHECK)/sdc_$${mode}.txt || status=1; \
	done; exit $$status

# the views, the routed database and the sign-off's timing, power and IR reports of every
# revision, once the sign-off has passed on its layout and the views have passed their check
REVISION ?= $(TOP)
HANDOFF := build/handoff/$(REVISION)
SIGNOFF_REPORT := build/signoff/$(REVISION)
# the layout's folder as the sign-off's run names it, which differs from BUILD in a patched copy
JUDGED_AS ?= $(BUILD)
HANDOFF_COMMIT ?=

handoff:
	$(MAKE) handoff-revision
	for revision in $(ECO_REVISIONS); do $(MAKE) eco-handoff REVISION=$$revision || exit 1; done

handoff-revision: check-views
	scripts/handoff.py --revision $(REVISION) --views $(VIEWS) --database $(BUILD)/finish.odb \
	  --signoff $(SIGNOFF_REPORT) --view-check $(VIEW_CHECK) --judged $(JUDGED_AS)/finish.def=$(BUILD)/finish.def $(JUDGED_AS)/finish.gds=$(BUILD)/finish.gds \
	  $(if $(HANDOFF_COMMIT),--commit "$(HANDOFF_COMMIT)") \
	  --out $(HANDOFF)

# the same checks on planted faults: the slow model in place of the fast one, an abstract with
# a pin moved by 1 um and met5 obstructed, a cell's VPWR on VSS in the netlist with supplies, and
# resolved constraints with the A-line input budget raised from 3.7 to 3.8 ns
check-views-broken: $(VIEW_FILES) $(VIEW_CHECK)/flat_func_ff.txt $(VIEW_CHECK)/wrapper.v $(VIEW_CHECK)/sdc_func_original.txt
	$(call model_slacks,func,ff,$(VIEWS)/$(TOP)_func_ss.lib,$(VIEW_CHECK)/model_func_ff_broken.txt)
	! scripts/check_views.py slacks --flat $(VIEW_CHECK)/flat_func_ff.txt \
	  --model $(VIEW_CHECK)/model_func_ff_broken.txt --mode func | tee $(VIEW_CHECK)/slacks_broken.txt
	grep -q "^FAIL  .*port slacks at most" $(VIEW_CHECK)/slacks_broken.txt
	! scripts/check_views.py views --views $(VIEWS) --layout-def $(BUILD)/finish.def --modes $(VIEW_MODES) \
	  --corners $(VIEW_CORNERS) --plant | tee $(VIEW_CHECK)/views_broken.txt
	grep -q "^FAIL  every signal pin of the abstract" $(VIEW_CHECK)/views_broken.txt
	grep -q "^FAIL  met5 has no obstruction" $(VIEW_CHECK)/views_broken.txt
	grep -q "^FAIL  every supply pin of the netlist with supplies" $(VIEW_CHECK)/views_broken.txt
	sed 's/^\(set_input_delay\) 3\.7000 \(.*aline_tdata\)/\1 3.8000 \2/' $(VIEWS)/$(TOP)_func.sdc > $(VIEW_CHECK)/func_broken.sdc
	! cmp -s $(VIEWS)/$(TOP)_func.sdc $(VIEW_CHECK)/func_broken.sdc
	$(call sdc_slacks,$(VIEW_CHECK)/func_broken.sdc,$(VIEW_CHECK)/sdc_func_broken_resolved.txt)
	! scripts/check_views.py sdc --original $(VIEW_CHECK)/sdc_func_original.txt \
	  --resolved $(VIEW_CHECK)/sdc_func_broken_resolved.txt | tee $(VIEW_CHECK)/sdc_broken.txt
	grep -q "^FAIL  .*worst slack of every path group and port" $(VIEW_CHECK)/sdc_broken.txt

# sign-off
# the early check runs on the placed design once there is one, else on the netlist
EARLY_FROM ?= $(or $(wildcard $(BUILD)/place.def),$(BUILD)/synth.v)

early: $(EARLY_FROM)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_FROM)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# the bench and its mutants, with their own report folder
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

model-test:
	python3 -m pytest -q tests
	python3 tests/cases/gen_frames.py --check --out tests/cases

# the search unit bench at 16 and 8 depth lanes, which also checks every gated clock cycle by cycle
UNIT := build/unit
UNIT_LANES := 16 8

.PHONY: unit unit-search-broken $(UNIT_LANES:%=unit-search-%)

$(UNIT)/search.f: FORCE
	mkdir -p $(UNIT)
	printf '%s\n' $(RTL) tb/sram_model.sv tb/unit/search_tb.sv > $@

define unit_search_run
unit-search-$(1): $(UNIT)/search.f
	$$(call simulate,$(UNIT)/search.f,search_tb,1,$(UNIT)/search_$(1).log,-GDEPTH_LANES=$(1))
	grep -q "search_tb: 1 passed, 0 failed" $(UNIT)/search_$(1).log
endef
$(foreach lanes,$(UNIT_LANES),$(eval $(call unit_search_run,$(lanes))))

# the front end's unit bench at 16 and 8 depth lanes
.PHONY: $(UNIT_LANES:%=unit-front-%)

$(UNIT)/front.f: FORCE
	mkdir -p $(UNIT)
	printf '%s\n' $(RTL) tb/sram_model.sv tb/unit/front_tb.sv > $@

define unit_front_run
unit-front-$(1): $(UNIT)/front.f
	$$(call simulate,$(UNIT)/front.f,front_tb,1,$(UNIT)/front_$(1).log,-GLANES=$(1))
	grep -qx "front_tb passed" $(UNIT)/front_$(1).log
endef
$(foreach lanes,$(UNIT_LANES),$(eval $(call unit_front_run,$(lanes))))

unit: $(UNIT_LANES:%=unit-search-%) $(UNIT_LANES:%=unit-front-%)

# a group gate held open must fail the cycle check, and a write without its deselect the held-write check
unit-search-broken: $(UNIT)/search.f
	! ( $(call simulate,$(UNIT)/search.f,search_tb,1,$(UNIT)/search_broken1.log,+plant_gate=1) )
	grep -q "gated clock 27 ran unwanted" $(UNIT)/search_broken1.log
	! ( $(call simulate,$(UNIT)/search.f,search_tb,1,$(UNIT)/search_broken2.log,+plant_gate=2) )
	grep -q "cost bank 2 reads word .* that port 0 holds as a write" $(UNIT)/search_broken2.log

# the top-level bench on the RTL at 8 depth lanes, one run for each run of the sign-off's bench with
# the same seed, and the workload with one expected radius raised by one, which must fail on that word
# alone. the sign-off's bench cannot take a parameter, so these runs use the simulator directly
LANES8 := build/lanes8
LANES8_RUNS := workload:1 malformed:2 truncated:3 backpressure:4 settings:5 resets:6 cases_walls:7 \
  cases_edges:8 cases_shadows:9 cases_seams:10
lanes8_test = $(word 1,$(subst :, ,$(1)))
lanes8_seed = $(word 2,$(subst :, ,$(1)))
lanes8_plusargs = +test=$(1) +seed=$(2) $(3) $(call simulator_defines,LCS_TB_LANES=8)

.PHONY: bench-lanes8 bench-lanes8-broken $(foreach run,$(LANES8_RUNS),bench-lanes8-$(call lanes8_test,$(run)))

$(LANES8)/files.f: FORCE
	mkdir -p $(LANES8)
	printf '%s\n' $(RTL) tb/sram_model.sv tb/lcs_tb.sv > $@

define lanes8_run
bench-lanes8-$(1): $(LANES8)/files.f
	$$(call simulate,$(LANES8)/files.f,lcs_tb,1,$(LANES8)/$(1).log,$$(call lanes8_plusargs,$(1),$(2)))
	grep -qx "BENCH PASS" $(LANES8)/$(1).log
	! grep -qx "BENCH FAIL" $(LANES8)/$(1).log
endef

$(foreach run,$(LANES8_RUNS),$(eval $(call lanes8_run,$(call lanes8_test,$(run)),$(call lanes8_seed,$(run)))))

bench-lanes8: $(foreach run,$(LANES8_RUNS),bench-lanes8-$(call lanes8_test,$(run)))

bench-lanes8-broken: $(LANES8)/files.f
	$(call simulate,$(LANES8)/files.f,lcs_tb,1,$(LANES8)/workload_broken.log,$(call lanes8_plusargs,workload,1,+plant_word=5))
	grep -qx "BENCH FAIL" $(LANES8)/workload_broken.log
	grep -q "^ERROR .*: frame 0 (case 1): radius [0-9]* at angle 58, expected [0-9]*$$" $(LANES8)/workload_broken.log
	grep -qx "1 errors" $(LANES8)/workload_broken.log

# what every landing runs: the model, the bench and mutants, the bench at 8 depth lanes, the
# early sign-off on the placed design, the floorplan targets, the flow to GDS, the layout gate,
# the scan shift, the four-state run from reset, the clock figures, the proof of the finished
# netlist, the hand-off views with their check, and each ECO revision's bench, layout and checks
ci:
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) -j 5 bench-lanes8 unit SIM_THREADS=3
	$(MAKE) place
	$(MAKE) early EARLY_FROM=$(BUILD)/place.def
	$(MAKE) check-floorplan
	$(MAKE) finish
	$(MAKE) -j 6 check-layout scan-sim four-state clock-figures equivalence-layout views SIM_THREADS=3
	$(MAKE) -j 3 check-views
	$(call in_parallel,$(MAKE) eco-bench REVISION=lcs_eco1,$(MAKE) eco-bench REVISION=lcs_eco2)
	$(MAKE) eco REVISION=lcs_eco1
	$(call in_parallel,$(MAKE) eco-checks REVISION=lcs_eco1,$(MAKE) eco REVISION=lcs_eco2)
	$(MAKE) eco-checks REVISION=lcs_eco2

# two commands side by side, failing if either fails
define in_parallel
	status=0; { $(1); } & first=$$!; { $(2); } || status=1; wait $$first || status=1; exit $$status
endef

# every result from the netlist to the GDS, then the project's own checks and the whole
# sign-off; -k runs them all and fails at the end if one failed
OWN_CHECKS := check-floorplan check-layout scan-sim four-state clock-figures equivalence-layout check-views

signoff:
	$(MAKE) finish
	$(MAKE) power-sources
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) signoff-run || status=1; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) eco REVISION=$$revision && $(MAKE) -k eco-checks eco-signoff REVISION=$$revision || status=1; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# each of the project's own checks failing on a planted fault
negatives:
	$(MAKE) -k scan-sim-broken four-state-broken clock-figures-broken check-layout-broken \
	  equivalence-layout-broken check-views-broken bench-lanes8-broken eco-disturbance-broken \
	  unit-search-broken eco-base-layers-broken eco-landings-broken eco-splice-broken

EQUIVALENCE_NETLIST ?= $(BUILD)/synth.v

equivalence: $(EQUIVALENCE_NETLIST)
	$(call prove_equivalence,$(EQUIVALENCE_NETLIST),$(SYNTH_REPORTS)/stages,$(SYNTH_REPORTS)/equivalence)

# equivalence of the finished netlist with the RTL in functional mode, in two proofs: the
# synthesized netlist against the RTL, then the finished netlist against the synthesized one
# register by register, which pairs the clock tree's copies of each clock gate with their gate.
# scan_out is left out, because only the stitched chains drive it. the broken copy has the gate
# before apb_pready inverted
LAYOUT_EQUIVALENCE ?= $(BUILD)/equivalence

.PHONY: equivalence-layout equivalence-layout-broken

equivalence-layout: $(BUILD)/finish.odb
	$(call prove_equivalence,$(BUILD)/synth.v,$(SYNTH_REPORTS)/stages,$(SYNTH_REPORTS)/equivalence)
	$(call prove_layout_equivalence,$(BUILD)/synth.v,$(BUILD)/finish.v,$(LAYOUT_EQUIVALENCE),scan_en,scan_out)

equivalence-layout-broken: $(BUILD)/finish.odb
	mkdir -p $(dir $(LAYOUT_EQUIVALENCE))
	scripts/edit_netlist.py $(BUILD)/finish.v $(LAYOUT_EQUIVALENCE)_broken.v \
	  --invert-driver u_apb_port.apb_pready --lib $(KIT_LIB)
	$(call prove_layout_equivalence,$(BUILD)/synth.v,$(LAYOUT_EQUIVALENCE)_broken.v,$(LAYOUT_EQUIVALENCE)_broken,scan_en,scan_out,u_apb_port.apb_pready)

# the IR check's feed points, at both ends of every met5 strap of the finished grid
power-sources: $(BUILD)/finish.def
	LCS_DEF=$(BUILD)/finish.def LCS_PLATFORM=$(PLATFORM) LCS_SOURCES=signoff/power_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# scan shift through every chain of the finished netlist, and the same on a broken chain
SCAN_SIM := $(BUILD)/scan_sim

scan-sim: $(BUILD)/finish.odb
	scripts/scan_shift_sim --netlist $(BUILD)/finish.v --chains $(BUILD)/scan_chains.txt --work $(SCAN_SIM)
	$(call simulate,$(SCAN_SIM)/files.f,scan_shift_tb,1,$(SCAN_SIM)/run.log)
	grep -q "scan_shift_tb: PASS" $(SCAN_SIM)/run.log

scan-sim-broken: $(BUILD)/finish.odb
	scripts/scan_shift_sim --netlist $(BUILD)/finish.v --chains $(BUILD)/scan_chains.txt --work $(SCAN_SIM)_broken --break 7:600
	! ( $(call simulate,$(SCAN_SIM)_broken/files.f,scan_shift_tb,1,$(SCAN_SIM)_broken/run.log) )
	grep -q "scan_shift_tb: FAIL" $(SCAN_SIM)_broken/run.log

# four-state run of the finished netlist from reset, and the same without the core reset
FOUR_STATE := $(BUILD)/four_state
FOUR_STATE_FILES := tb/sram_model.sv $(BUILD)/finish.v tb/reset/four_state_tb.sv

.PHONY: four-state four-state-broken

four-state: $(BUILD)/finish.odb
	mkdir -p $(FOUR_STATE)
	printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE)/files.f
	$(call simulate,$(FOUR_STATE)/files.f,four_state_tb,1,$(FOUR_STATE)/run.log)
	grep -q "four_state_tb: PASS" $(FOUR_STATE)/run.log

four-state-broken: $(BUILD)/finish.odb
	mkdir -p $(FOUR_STATE)_broken
	printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE)_broken/files.f
	! ( $(call simulate,$(FOUR_STATE)_broken/files.f,four_state_tb,1,$(FOUR_STATE)_broken/run.log,+no_core_reset) )
	grep -q "four_state_tb: FAIL" $(FOUR_STATE)_broken/run.log

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.def
	@test -f scripts/check_floorplan.tcl || { echo "scripts/check_floorplan.tcl: not yet written"; exit 1; }
	LCS_SCAN_REQUIRED=1 openroad -no_init -exit scripts/check_floorplan.tcl

# clock arrival and skew of the finished layout, and the same run against a port register limit it must miss
CLOCK_FIGURES ?= $(BUILD)/clock_figures.txt
CLOCK_FIGURES_RUN := LCS_DEF=$(BUILD)/finish.def LCS_SPEF=$(BUILD)/finish.spef LCS_SDC=$(SDC) LCS_PLATFORM=$(PLATFORM) \
  timeout 1800 openroad -no_init -threads 4 -exit scripts/clock_figures.tcl

.PHONY: clock-figures clock-figures-broken

clock-figures: $(BUILD)/finish.odb
	LCS_FIGURES=$(CLOCK_FIGURES) $(CLOCK_FIGURES_RUN)

clock-figures-broken: $(BUILD)/finish.odb
	! LCS_FIGURES=$(CLOCK_FIGURES:.txt=_broken.txt) LCS_PORT_SKEW_LIMIT=0.001 $(CLOCK_FIGURES_RUN)
	grep -q "^FAIL  clk port registers at ss: furthest" $(CLOCK_FIGURES:.txt=_broken.txt)

# the layout gate after detailed routing, and the same gate on a copy with planted faults
LAYOUT_CHECK := LCS_PLATFORM=$(PLATFORM) timeout 1800 openroad -no_init -threads 4 -exit scripts/check_layout.tcl
LAYOUT_BROKEN := $(BUILD)/check_layout_broken

.PHONY: check-layout check-layout-broken

check-layout:
	LCS_DEF=$(BUILD)/finish.def LCS_SPEF=$(BUILD)/finish.spef LCS_DRC_REPORT=$(BUILD)/finish_drc.rpt \
	  LCS_SDC=$(SDC) LCS_PENDING=signoff/pending $(LAYOUT_CHECK)

check-layout-broken:
	rm -rf $(LAYOUT_BROKEN)
	mkdir -p $(LAYOUT_BROKEN)
	LCS_DEF=$(BUILD)/finish.def LCS_DRC_REPORT=$(BUILD)/finish_drc.rpt LCS_SDC=$(SDC) LCS_PLATFORM=$(PLATFORM) \
	  LCS_BROKEN=$(LAYOUT_BROKEN) openroad -no_init -exit scripts/break_layout.tcl
	! LCS_DEF=$(LAYOUT_BROKEN)/finish.def LCS_SPEF=$(BUILD)/finish.spef LCS_DRC_REPORT=$(LAYOUT_BROKEN)/finish_drc.rpt \
	  LCS_SDC=$(LAYOUT_BROKEN)/func.sdc LCS_PENDING=$(LAYOUT_BROKEN)/pending $(LAYOUT_CHECK) | tee $(LAYOUT_BROKEN)/check.log
	while IFS=$$'\t' read -r status name text; do \
	  grep -F "$$status $$name:" $(LAYOUT_BROKEN)/check.log | grep -qF -- "$$text" || \
	    { echo "check-layout-broken: no $$status line for $$name with $$text"; exit 1; }; \
	done < $(LAYOUT_BROKEN)/planted.txt

# a placed or routed stage's global route against the real tracks, with no capacity kept for pin access
CONGESTION_STAGE ?= place

congestion-raw: $(BUILD)/$(CONGESTION_STAGE).odb
	LCS_STAGE=$(CONGESTION_STAGE) $(call run_stage,congestion)

# fill and decap beside the cells that each ECO replaces or joins, on the finished layout
eco-room: $(BUILD)/finish.def
	LCS_DEF=$(BUILD)/finish.def LCS_PLATFORM=$(PLATFORM) timeout 600 openroad -no_init -exit scripts/eco_room.tcl \
	  | tee $(BUILD)/eco_room.txt

# picture of the furthest layout, with the placed congestion map
PICTURE_FROM ?= $(lastword $(wildcard $(STAGES:%=$(BUILD)/%.def)))
PICTURE := $(BUILD)/lcs.png

picture:
	@test -n "$(PICTURE_FROM)" || { echo "picture: no layout yet, run make floorplan first"; exit 1; }
	LCS_DEF=$(PICTURE_FROM) LCS_PICTURE=$(PICTURE) LCS_CONGESTION=$(BUILD)/place_congestion.rpt \
	  LCS_LEFS="$(TECH_LEF) $(CELL_LEF) $(PLATFORM)/$(SRAM).lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# the small copies in doc/images, which the README shows
doc-pictures: picture
	mkdir -p doc/images
	convert $(PICTURE) -resize 640x doc/images/layout.png
	convert $(BUILD)/lcs_congestion.png -resize 640x doc/images/congestion.png

# patched copies of the ECO revisions and their layouts
include eco/eco.mk
include eco/layout.mk

clean:
	rm -rf $(BUILD) $(SYNTH_REPORTS) $(HANDOFF)

FORCE:
