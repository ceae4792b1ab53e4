# the ECO stage of a revision on the routed database of the revision before it: $(1) layout
# folder of the revision, $(2) layout folder of its start, $(3) revision's build folder with its
# run-time SRAM views, $(4) constraints
define run_eco_stage
	LCS_BUILD=$(1) LCS_ECO_START=$(2)/finish.odb LCS_ECO_START_CHAINS=$(2)/scan_chains.txt \
	LCS_ECO_NETLIST=$(1)/eco_netlist.v LCS_ECO_HOOK=tools/eco_netlist.tcl LCS_SDC=$(4) \
	LCS_THREADS=$(ECO_THREADS) LCS_PLATFORM=$(3)/platform \
	timeout $(STAGE_TIMEOUT) $(ROUTER) -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl 2>&1 | tee $(1)/eco.log
endef

# a router script of the metal-only ECO: $(1) script in flow/, $(2) layout folder of the revision,
# $(3) revision's build folder with its run-time SRAM views, $(4) the script's own settings
define run_eco_metal_script
	LCS_BUILD=$(2) LCS_PLATFORM=$(3)/platform LCS_THREADS=$(ECO_THREADS) LCS_ECO_HOOK=tools/eco_netlist.tcl $(4) \
	timeout $(STAGE_TIMEOUT) $(ROUTER) -no_init -threads $(ECO_THREADS) -exit flow/$(1).tcl 2>&1 | tee $(2)/$(1).log
endef

# synthesis of a metal-only ECO's patch onto the spare types alone: $(1) patch module, $(2) spare
# types, $(3) mapped netlist, $(4) constraints. every other cell of the library is barred
define map_onto_spares
	timeout $(SYNTH_TIMEOUT) $(SYNTHESIZER) --top eco_patch --lib $(KIT_LIB) --lef $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	  --lef $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --threads 2 --sdc $(4) \
	  $$(grep -o 'cell ("[^"]*")' $(KIT_LIB) | sed 's/cell ("//; s/")//' | grep -vxF $(addprefix -e ,$(2)) | sed 's/^/--dont-use /') \
	  -o $(3) $(1) 2>&1 | tee $(3:.v=.log)
endef
