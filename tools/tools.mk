# synthesis, place and route, simulation and equivalence tools, and the recipes that run them

SYNTHESIZER := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_TIMEOUT ?= 3600
STAGE_TIMEOUT ?= 14400
SIM_TIMEOUT ?= 1800
EQUIV_TIMEOUT ?= 7200

# synthesis: $(1) netlist, $(2) reports folder
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	LCS_TOP=$(TOP) LCS_RTL="$(RTL)" LCS_SDC=$(SDC) LCS_PLATFORM=$(PLATFORM) \
	LCS_NETLIST=$(1) LCS_REPORTS=$(2) LCS_SYNTH_THREADS=$(SYNTH_THREADS) \
	timeout $(SYNTH_TIMEOUT) $(SYNTHESIZER) --run-record $(2)/run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# one layout stage: $(1) stage name
define run_stage
	LCS_BUILD=$(BUILD) LCS_NETLIST=$(BUILD)/synth.v LCS_SDC=$(SDC) \
	LCS_THREADS=$(LCS_THREADS) LCS_PLATFORM=$(PLATFORM) \
	timeout $(STAGE_TIMEOUT) $(ROUTER) -no_init -threads $(LCS_THREADS) -exit flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1).log
endef

# four-state simulation with the kit's cell models: $(1) file list, $(2) top, $(3) seed, $(4) log, $(5) plusargs
SIM_THREADS ?= 4
SIM_CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

define simulate
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	  $(addprefix -v ,$(SIM_CELL_MODELS)) -f $(1) $(5) --top $(2) --seed $(3) 2>&1 | tee $(4)
endef

# equivalence of a netlist with the RTL: $(1) netlist, $(2) stages of its synthesis (none for a
# layout netlist), $(3) folder, $(4) inputs held low, $(5) outputs that only the netlist drives,
# $(6) "differ" where the netlist is a broken copy and the checker has to find the difference.
# the checker refuses paths through links and inputs in its working folder, so it runs in the
# real folder on copies one level below; where the reference holds x, as its findings tell,
# the netlist may take any value there. an answer other than the one expected fails, and so
# does no answer (exit 2 and above)
EQUIV_THREADS ?= 4
EQUIV_MEMORY_GB ?= 16
equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_held_low = $(subst =, ,$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,%:=0,$(strip $(1)))))

define prove_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(KIT_LIB) $(3)/in/cells.lib
	cp $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib $(3)/in/sram.lib
	$(if $(5),scripts/edit_netlist.py $(1) $(3)/in/net.v $(addprefix --drop-output ,$(5)),cp $(1) $(3)/in/net.v)
	$(if $(2),cp -r $(2) $(3)/in/stages)
	$(SYNTHESIZER) ref --top $(TOP) --lib $(3)/in/cells.lib --lib $(3)/in/sram.lib $(addprefix --remove-port ,$(5)) \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['in/cells.lib', 'in/sram.lib']" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/ref.findings && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "reset: {rst_n: 0, presetn: 0}" \
	  "reset_cycles: 8" \
	  $(if $(4),"constants: {$(call equiv_held_low,$(4))}") \
	  $(if $(2),"hints: ['in/stages']") \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_rss_gb: $(EQUIV_MEMORY_GB)" \
	  "budget_wall_s: $(EQUIV_TIMEOUT)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(3)/job.yaml
	cd $$(realpath $(3)) && status=0 && \
	  { timeout $$(( $(EQUIV_TIMEOUT) + 300 )) $(EQUIVALENCE) --config job.yaml || status=$$?; } && \
	  { test $$status -eq $(if $(6),1,0) || { echo "equivalence: exit $$status, expected $(if $(6),1 (not equivalent),0 (equivalent))"; exit 1; }; }
endef

# equivalence of a layout netlist with the netlist that the layout started from, register by
# register: $(1) starting netlist, $(2) layout netlist, $(3) folder, $(4) inputs held low,
# $(5) outputs that only the layout drives, $(6) for a broken copy, the register whose input
# has to be found to differ. the clock tree's copies of a clock gate pair with the gate that
# they copy (cloned_gates), which the pass line names; cells that only load a net, such as
# antenna gates, are let off and counted. on a broken copy the checker may end with no answer
# (exit 2) once a difference leaves the gate copies unpaired, so there the difference has to
# be named in its diagnosis
LAYOUT_EQUIV_TIMEOUT ?= 1800

define prove_layout_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(KIT_LIB) $(3)/in/cells.lib
	cp $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib $(3)/in/sram.lib
	scripts/edit_netlist.py $(1) $(3)/in/start.v $(addprefix --drop-output ,$(5))
	scripts/edit_netlist.py $(2) $(3)/in/layout.v $(addprefix --drop-output ,$(5))
	printf '%s\n' \
	  "input_paths:" \
	  "  - in/start.v" \
	  "  - in/layout.v" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['in/cells.lib', 'in/sram.lib']" \
	  "registers: paired" \
	  "cloned_gates: allow" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  $(if $(4),"constants: {$(call equiv_held_low,$(4))}") \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_rss_gb: $(EQUIV_MEMORY_GB)" \
	  "budget_wall_s: $(LAYOUT_EQUIV_TIMEOUT)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(3)/job.yaml
	cd $$(realpath $(3)) && status=0 && \
	  { timeout $$(( $(LAYOUT_EQUIV_TIMEOUT) + 300 )) $(EQUIVALENCE) --config job.yaml || status=$$?; } && \
	  $(if $(6),{ test $$status -eq 1 -o $$status -eq 2 || { echo "equivalence: exit $$status where 1 or 2 was expected"; exit 1; }; } && \
	  { grep -E 'diagnosis: points that differ.*$(subst .,\.,$(6))' equivalence.log || \
	    { echo "equivalence: exit $$status with no difference named at $(6)"; exit 1; }; },\
	  { test $$status -eq 0 || { echo "equivalence: exit $$status, expected 0 (equivalent)"; exit 1; }; })
endef
