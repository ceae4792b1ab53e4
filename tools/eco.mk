# the ECO stage of a revision on the routed database of the revision before it: $(1) layout
# folder of the revision, $(2) layout folder of its start, $(3) revision's build folder with its
# run-time SRAM views, $(4) constraints
define run_eco_stage
	LCS_BUILD=$(1) LCS_ECO_START=$(2)/finish.odb LCS_ECO_START_CHAINS=$(2)/scan_chains.txt \
	LCS_ECO_NETLIST=$(1)/eco_netlist.v LCS_ECO_HOOK=tools/eco_netlist.tcl LCS_SDC=$(4) \
	LCS_THREADS=$(ECO_THREADS) LCS_PLATFORM=$(3)/platform \
	timeout $(STAGE_TIMEOUT) $(ROUTER) -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl 2>&1 | tee $(1)/eco.log
endef
