# hand-off views of the finished layout, each in a session of its own: $(1) corner (ss, tt or
# ff) or abstract, $(2) mode, $(3) views folder
VIEW_THREADS ?= 4

define write_view
	mkdir -p $(3)
	LCS_BUILD=$(BUILD) LCS_VIEWS=$(3) LCS_PLATFORM=$(PLATFORM) LCS_VIEW=$(1) LCS_MODE=$(2) \
	LCS_SDC=constraints/$(2).sdc LCS_TECH_LEF=$(TECH_LEF) LCS_THREADS=$(VIEW_THREADS) \
	timeout $(STAGE_TIMEOUT) $(ROUTER) -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl 2>&1 | tee $(3)/$(1)_$(2).log
endef
