# Tools and their command lines, included by the Makefile

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 8

# synthesis: the level's settings come from the environment (tools/synth.tcl)
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl

# router session: one Tcl script, then exit
ROUTER_RUN = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit

# simulator: compile and run a file list with a seed
SIMULATOR_RUN = $(SIMULATOR) sim --seed $(SEED) -f

# equivalence: one job file
EQUIVALENCE_RUN = $(EQUIVALENCE) --config

# versions: a new synthesis or router version reruns its stages
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
ROUTER_VERSION = $(shell $(ROUTER) -version)
TOOL_VERSIONS = $(SYNTHESIS) --version; $(ROUTER) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
