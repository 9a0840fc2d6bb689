SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := check

SIGNOFF_CONFIG := signoff/bpe.toml
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/netlist_sim.mk

.PHONY: check test-model function early check-floorplan signoff ir-clock ir-maps skew clean

# CI
check: test-model function place equiv early check-floorplan

test-model:
	python3 -m pytest -q -p no:cacheprovider tests

# Each signoff run gets a folder of its own, since a run empties its folder first.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/bpe_placed.def --out $(SIGNOFF_OUT)/early

# The clock trees and hold repair add about 7% to the placed cell area (R003), and the outline
# is sized for the routed design, so the placed area is scaled by that before it is judged.
check-floorplan: place
	python3 scripts/check_floorplan.py --def build/flow/bpe_placed.def --config flow/config.mk --cell-growth 1.07

# SIGN-OFF
# The whole run on the routed layout, then the project's own checks of what it does not measure.
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/bpe
	$(MAKE) netsim NETSIM_NETLIST=build/flow/bpe_final.v
	python3 scripts/check_floorplan.py --def build/flow/bpe_final.def --config flow/config.mk
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/bpe

# Drop at clock-tree cells, IR maps and clock skew, from the voltages and parasitics of one sign-off run
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/bpe
SKEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

ir-clock:
	python3 scripts/ir_clock_cells.py --out $(SIGNOFF_RUN)

ir-maps:
	python3 scripts/ir_map.py --out $(SIGNOFF_RUN)

skew:
	status=0; for corner in $(SKEW_CORNERS); do \
		SIGNOFF_RUN=$(SIGNOFF_RUN) CORNER=$$corner openroad -no_splash -no_init -threads 4 -exit flow/check_skew.tcl || status=1; \
	done; exit $$status

clean:
	rm -rf build/synth build/flow build/equiv build/signoff
