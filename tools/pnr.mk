# Place and route tool

PNR_EXE ?= laypnr
PNR_THREADS ?= 4
PNR = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit

# Run a script with a log: $(call PNR_LOGGED,LOG,SCRIPT)
PNR_LOGGED = $(PNR) -log $(1) $(2)

# Hooks that use the router's own commands
export PNR_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pnr_hooks.tcl

# Fail early when one of the team's tools is missing
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "tools-present: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-present: synthesis, router, simulator and equivalence checker found"
