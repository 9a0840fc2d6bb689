SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := check

SIGNOFF_CONFIG := signoff/bpe.toml
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/pnr.mk
include tools/eqcheck.mk
include tools/netlist_sim.mk

.PHONY: check test-model function early check-floorplan signoff clean

# CI
check: test-model function place eqcheck early check-floorplan

test-model:
	python3 -m pytest -q -p no:cacheprovider tests

# Each signoff run gets a folder of its own, since a run empties its folder first.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/bpe_placed.def --out $(SIGNOFF_OUT)/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def build/flow/bpe_placed.def --config flow/config.mk

# SIGN-OFF
# The whole run on the routed layout, then the project's own checks of what it does not measure.
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/bpe
	$(MAKE) netsim NETSIM_NETLIST=build/flow/bpe_final.v

clean:
	rm -rf build/synth build/flow build/eqcheck build/signoff
