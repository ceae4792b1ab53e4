# macros for the sources of a simulation, passed to the recipe simulate with its plusargs:
# $(1) NAME=VALUE words
simulator_defines = $(addprefix -D,$(1))
