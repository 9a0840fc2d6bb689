SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := check

SIGNOFF_CONFIG := signoff/bpe.toml
SIGNOFF_OUT := build/signoff

include flow/timing.mk
include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/netlist_sim.mk

.PHONY: check test-model function function-eco early check-floorplan signoff python-modules ir-clock ir-maps skew clean views

# CI
check: test-model function function-eco function-spare function-metal function-readback answer-capture-1.4 short-reset \
	place equiv early check-floorplan \
	function-bpe6 function-bpe6-kit bpe6-place bpe6-equiv bpe6-early bpe6-check-floorplan \
	function-bpe6-ring function-bpe6-ring-kit bpe6-ring-place bpe6-ring-equiv bpe6-ring-early bpe6-ring-check-floorplan

test-model:
	python3 -m pytest -q -p no:cacheprovider tests

# Each signoff run gets a folder of its own, since a run empties its folder first.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Releases 1.1 and 1.2 on the patched copies of the RTL and testbench.
function-eco: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/bpe_placed.def --out $(SIGNOFF_OUT)/early

# The clock trees and hold repair add about 7% to the placed cell area (R003), and the outline
# is sized for the routed design, so the placed area is scaled by that before it is judged.
check-floorplan: place
	python3 scripts/check_floorplan.py --def build/flow/bpe_placed.def --config flow/config.mk --cell-growth 1.07

# SIGN-OFF
# Release 1.0, its ECO release 1.1, release 1.2 with spare cells, the metal-only releases 1.3 and 1.4
# and the six-lane derivative are each built, run whole and checked by the project's own scripts.
# SIGNOFF_FLAGS may add --release or -v. Every configuration here is released, so --record is taken
# out and each record check holds its release to the committed figures. The Python modules of the
# last steps are checked first.
SIGNOFF_FLAGS ?=
RELEASED_FLAGS = $(filter-out --record,$(SIGNOFF_FLAGS))
ECO_CONFIG := signoff/bpe_eco.toml

# Each level is a target of its own, so that make -j3 signoff runs three of them side by side.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-bpe6
signoff: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-bpe6 signoff-bpe6-ring

signoff-1.0: python-modules final
	signoff run $(SIGNOFF_CONFIG) $(RELEASED_FLAGS) --out $(SIGNOFF_OUT)/bpe
	$(MAKE) netsim NETSIM_NETLIST=build/flow/bpe_final.v
	python3 scripts/check_floorplan.py --def build/flow/bpe_final.def --config flow/config.mk
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/bpe

signoff-1.1: python-modules eco-final
	signoff run $(ECO_CONFIG) $(RELEASED_FLAGS) --out $(SIGNOFF_OUT)/bpe_eco
	$(MAKE) netsim NETSIM_NETLIST=$(ECO_DIR)/flow/bpe_eco.v NETSIM_DIR=$(ECO_DIR)/netsim
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/flow/bpe_eco.def --config flow/config.mk
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/bpe_eco IR_PICTURES=$(SIGNOFF_OUT)/bpe_eco

signoff-1.2: python-modules spare-final spare-src
	signoff run $(SPARE_CONFIG) $(RELEASED_FLAGS) --out $(SIGNOFF_OUT)/bpe_spare
	$(MAKE) netsim NETSIM_NETLIST=$(SPARE_FLOW)/bpe_spare.v NETSIM_DIR=$(SPARE_DIR)/netsim \
		NETSIM_SCAN_OPTIONS="--spare-prefix $(SPARE_PREFIX)"
	python3 scripts/check_floorplan.py --def $(SPARE_FLOW)/bpe_spare.def --config flow/config.mk \
		--spares flow/spare.mk --reach $(SPARE_FLOW)/reach.txt --r23-patch $(ECO_FLOW)/patch.txt
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/bpe_spare IR_PICTURES=$(SIGNOFF_OUT)/bpe_spare

signoff-1.3: python-modules metal-final metal-src
	signoff run $(METAL_CONFIG) $(RELEASED_FLAGS) --out $(SIGNOFF_OUT)/bpe_metal
	$(MAKE) netsim bist-faults NETSIM_NETLIST=$(METAL_FLOW)/bpe_metal.v NETSIM_DIR=$(METAL_DIR)/netsim \
		NETSIM_SCAN_OPTIONS="--spare-prefix $(SPARE_PREFIX)"
	python3 scripts/check_floorplan.py --def $(METAL_FLOW)/bpe_metal.def --config flow/config.mk \
		--spares flow/spare.mk --reach $(SPARE_FLOW)/reach.txt --used $(METAL_FLOW)/used.txt
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/bpe_metal IR_PICTURES=$(SIGNOFF_OUT)/bpe_metal

# The used spare flip-flops are on the chains, and the probe of R42 must pass.
signoff-1.4: python-modules readback-final readback-src
	signoff run $(READBACK_CONFIG) $(RELEASED_FLAGS) --out $(SIGNOFF_OUT)/bpe_readback
	$(MAKE) netsim bist-faults NETSIM_NETLIST=$(READBACK_FLOW)/bpe_readback.v NETSIM_DIR=$(READBACK_DIR)/netsim \
		NETSIM_SCAN_OPTIONS="--spare-prefix $(SPARE_PREFIX) --used $(READBACK_FLOW)/used.txt"
	python3 scripts/check_floorplan.py --def $(READBACK_FLOW)/bpe_readback.def --config flow/config.mk \
		--spares flow/spare.mk --reach $(SPARE_FLOW)/reach.txt --used $(READBACK_FLOW)/used.txt
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/bpe_readback IR_PICTURES=$(SIGNOFF_OUT)/bpe_readback
	$(MAKE) answer-capture-1.4

signoff-bpe6: python-modules bpe6-spare bpe6-src
	signoff run $(BPE6_CONFIG) $(BPE6_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BPE6_VIEWS)
	$(MAKE) function-bpe6-kit
	$(MAKE) netsim bist-faults NETSIM_NETLIST=$(BPE6_SPARE_FLOW)/bpe_spare.v NETSIM_DIR=$(BPE6_DIR)/netsim \
		NETSIM_SCAN_OPTIONS="--spare-prefix $(SPARE_PREFIX)" NETSIM_LANES=6
	python3 scripts/check_floorplan.py --def $(BPE6_SPARE_FLOW)/bpe_spare.def --config $(BPE6_SETTINGS) --lanes 6 \
		--spares flow/spare.mk --reach $(BPE6_SPARE_FLOW)/reach.txt
	$(MAKE) -k ir-clock ir-maps skew SIGNOFF_RUN=$(SIGNOFF_OUT)/$(BPE6_VIEWS)

python-modules:
	python3 -c 'import matplotlib, numpy, pytest' || { echo "python3 lacks matplotlib, numpy or pytest"; exit 1; }
	$(PNR_PYTHON) -c 'import klayout.db, klayout.lay, numpy' || { echo "$(PNR_PYTHON) lacks the klayout module or numpy"; exit 1; }

# Drop at clock-tree cells, IR maps and clock skew, from the voltages and parasitics of one sign-off run
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/bpe
SKEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

ir-clock:
	python3 scripts/ir_clock_cells.py --out $(SIGNOFF_RUN)

# The IR maps go into the sign-off run's folder, so a sign-off leaves the checkout as it was. A
# picture is committed by hand, from the run that a record names.
IR_PICTURES ?= $(SIGNOFF_RUN)

ir-maps:
	python3 scripts/ir_map.py --out $(SIGNOFF_RUN) --pictures $(IR_PICTURES)

skew:
	status=0; for corner in $(SKEW_CORNERS); do \
		SIGNOFF_RUN=$(SIGNOFF_RUN) CORNER=$$corner openroad -no_splash -no_init -threads 4 -exit flow/check_skew.tcl || status=1; \
	done; exit $$status

clean:
	rm -rf build/synth build/flow build/equiv build/signoff build/eco build/spare build/metal build/readback build/bpe6 build/bpe6_ring build/views build/probe*

# HAND-OFF
# make views writes the views of the newest signed-off release, and views-1.0 to views-1.4 those of
# each release, in build/views/RELEASE.
HANDOFF_RELEASE ?= 1.4

views: views-$(HANDOFF_RELEASE)

# RELEASE 1.1
# The RTL and testbench changes of the ECO are patches on copies of rtl/, tb/ and design.json in
# build/eco/src, whose paths then point into the copy. Release 1.0's files stay as they are.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The released RTL's own file list, which a synthesis of a patched copy does not change.
RELEASED_RTL := $(shell sed -e 's|//.*||' -e '/^[[:space:]]*+/d' rtl/files.f)
ECO_SRC_INPUTS := $(ECO_PATCHES) design.json rtl/files.f $(RELEASED_RTL) $(wildcard tb/*.sv tb/models/*.sv)
ECO_SRC_STAMP = $(shell python3 scripts/stamp.py $(ECO_DIR)/src.sum $(ECO_SRC_INPUTS))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_SRC_STAMP)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# Copies rtl/, tb/ and design.json to folder $(1), applies patches $(2) in order, and points the
# copy's file list and design.json into the copy.
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do \
		patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "patch: $$patch does not apply"; exit 1; }; \
	done
	sed -i 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f
	sed -i -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' -e 's|"tb"|"$(1)/tb"|' $(1)/design.json
endef

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SOURCES=$(ECO_SRC)/rtl/files.f

include flow/eco.mk
include tools/eco.mk

# RELEASE 1.2
# Spare cells in the base layers of release 1.1's routed database. The RTL is release 1.1's; the
# testbench is 1.1's with the patches in eco/spare/ applied after 1.1's.
SPARE_DIR := build/spare
SPARE_SRC := $(SPARE_DIR)/src
SPARE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/spare/*.patch))
SPARE_SRC_STAMP = $(shell python3 scripts/stamp.py $(SPARE_DIR)/src.sum $(SPARE_PATCHES) design.json rtl/files.f \
	$(RELEASED_RTL) $(wildcard tb/*.sv tb/models/*.sv))
SPARE_CONFIG := signoff/bpe_spare.toml

.PHONY: spare-src function-spare
spare-src: $(SPARE_SRC)/design.json

$(SPARE_SRC)/design.json: $(SPARE_SRC_STAMP)
	$(call patched_copy,$(SPARE_SRC),$(SPARE_PATCHES))

function-spare: spare-src
	signoff run $(SPARE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_spare

include tools/spare.mk

# RELEASE 1.3
# A metal-only fix on release 1.2's routed database. The RTL is release 1.1's with the patch in
# eco/metal/, and the testbench is 1.2's with the testbench patch there, in build/metal/src.
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(SPARE_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_SRC_STAMP = $(shell python3 scripts/stamp.py $(METAL_DIR)/src.sum $(METAL_PATCHES) design.json rtl/files.f \
	$(RELEASED_RTL) $(wildcard tb/*.sv tb/models/*.sv))
METAL_CONFIG := signoff/bpe_metal.toml

.PHONY: metal-src metal-synth function-metal
metal-src: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(METAL_SRC_STAMP)
	$(call patched_copy,$(METAL_SRC),$(METAL_PATCHES))

metal-synth: metal-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth SYNTH_SOURCES=$(METAL_SRC)/rtl/files.f

function-metal: metal-src
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_metal

include tools/metal.mk

# RELEASE 1.4
# A metal-only fix of R42 on release 1.3's routed database, through spare flip-flops and gates. The
# RTL is release 1.3's with the patch in eco/readback/, and the testbench is 1.3's with the testbench
# patch there, in build/readback/src.
READBACK_DIR := build/readback
READBACK_SRC := $(READBACK_DIR)/src
READBACK_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/readback/*.patch))
READBACK_SRC_STAMP = $(shell python3 scripts/stamp.py $(READBACK_DIR)/src.sum $(READBACK_PATCHES) design.json rtl/files.f \
	$(RELEASED_RTL) $(wildcard tb/*.sv tb/models/*.sv))
READBACK_CONFIG := signoff/bpe_readback.toml

.PHONY: readback-src readback-synth function-readback
readback-src: $(READBACK_SRC)/design.json

$(READBACK_SRC)/design.json: $(READBACK_SRC_STAMP)
	$(call patched_copy,$(READBACK_SRC),$(READBACK_PATCHES))

readback-synth: readback-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(READBACK_DIR)/synth SYNTH_SOURCES=$(READBACK_SRC)/rtl/files.f

function-readback: readback-src
	signoff run $(READBACK_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_readback

include tools/readback.mk

# The hand-off's trace of unloaded pins lists apart the logic cells whose loads the fix moved away.
views-1.4: export UNLOADED_START_NETLIST = $(READBACK_START_NETLIST)
include tools/rtl_probe.mk

# SIX-LANE DERIVATIVE bpe6
# Release 1.2's function built with LANES = 6, with its own outline and layout. Its RTL, testbench
# and design.json are release 1.2's copies with the patches of eco/bpe6/ applied after 1.2's, in
# build/bpe6/src; its flow settings are flow/bpe6.mk and its layout lies in build/bpe6/flow.
BPE6_DIR := build/bpe6
BPE6_SRC := $(BPE6_DIR)/src
BPE6_PATCHES := $(SPARE_PATCHES) $(sort $(wildcard eco/bpe6/*.patch))
BPE6_SRC_STAMP = $(shell python3 scripts/stamp.py $(BPE6_DIR)/src.sum $(BPE6_PATCHES) design.json rtl/files.f \
	$(RELEASED_RTL) $(wildcard tb/*.sv tb/models/*.sv))
BPE6_CONFIG := signoff/bpe6.toml
BPE6_SIGNOFF_FLAGS = $(RELEASED_FLAGS)
BPE6_VIEWS := bpe6
BPE6_SETTINGS := flow/bpe6.mk

.PHONY: bpe6-src bpe6-synth function-bpe6
bpe6-src: $(BPE6_SRC)/design.json

$(BPE6_SRC)/design.json: $(BPE6_SRC_STAMP)
	$(call patched_copy,$(BPE6_SRC),$(BPE6_PATCHES))

bpe6-synth: bpe6-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(BPE6_DIR)/synth SYNTH_SOURCES=$(BPE6_SRC)/rtl/files.f \
		SYNTH_PARAMETERS=LANES=6

function-bpe6: bpe6-src
	signoff run $(BPE6_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_$(BPE6_VIEWS)

# The derivative's bench with the kit's own SRAM models in place of the testbench's: a copy of the
# configuration in build/bpe6/kit whose macro models are the kit's wrappers and cores, with
# FUNCTIONAL defined ahead of them. The kit's models take no stuck cell and make neither pin check of
# the testbench's models, so the fault run there checks only that BIST passes.
BPE6_KIT_DIR := $(BPE6_DIR)/kit
BPE6_KIT_CONFIG := $(BPE6_KIT_DIR)/bpe6_kit.toml
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: function-bpe6-kit
function-bpe6-kit: bpe6-src
	rm -rf $(BPE6_KIT_DIR)
	mkdir -p $(BPE6_KIT_DIR)
	echo '`define FUNCTIONAL' > $(BPE6_KIT_DIR)/functional.v
	python3 scripts/kit_models_config.py --config $(BPE6_CONFIG) --out $(BPE6_KIT_CONFIG) \
		--model RM_IHPSG13_1P_512x32_c2_bm_bist=$(BPE6_KIT_DIR)/functional.v,$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v,$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		--model RM_IHPSG13_2P_256x16_c2_bm_bist=$(BPE6_KIT_DIR)/functional.v,$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v,$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	signoff run $(BPE6_KIT_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/function_$(BPE6_VIEWS)_kit

# The derivative's layout, by the same flow and scripts as release 1.0's, driven by its settings.
BPE6_FLOW := $(BPE6_DIR)/flow
BPE6_PNR = PNR_BUILD=$(BPE6_FLOW) PNR_NETLIST=$(BPE6_DIR)/synth/bpe.v PNR_CONFIG=$(BPE6_SETTINGS)
BPE6_STAGES := floorplan place picture cts route eco final

.PHONY: $(addprefix bpe6-,$(BPE6_STAGES))
$(addprefix bpe6-,$(BPE6_STAGES)): bpe6-synth
	$(MAKE) --no-print-directory $(patsubst bpe6-%,%,$@) $(BPE6_PNR)

# The derivative's checks after placement, as release 1.0's. Placement, the trees and hold repair
# added 5.2% to its placed cell area in run R014 (590,507 to 621,045 um2).
.PHONY: bpe6-equiv bpe6-early bpe6-check-floorplan
bpe6-equiv: bpe6-place
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(BPE6_DIR)/synth SYNTH_SOURCES=$(BPE6_SRC)/rtl/files.f \
		SYNTH_PARAMETERS=LANES=6 EQUIV_NETLIST=$(BPE6_FLOW)/bpe_placed.v EQUIV_NAME=$(BPE6_VIEWS)_placed

bpe6-early: bpe6-place
	signoff run $(BPE6_CONFIG) --early $(BPE6_FLOW)/bpe_placed.def --out $(SIGNOFF_OUT)/early_$(BPE6_VIEWS)

bpe6-check-floorplan: bpe6-place
	python3 scripts/check_floorplan.py --def $(BPE6_FLOW)/bpe_placed.def --config $(BPE6_SETTINGS) --lanes 6 \
		--cell-growth 1.052

# The derivative's hand-off views in build/views/bpe6, from the final database with its spares, as
# release 1.2's, with the BIST run of a stuck cell in each of its 12 SRAMs.
BPE6_SPARE_RESULTS = $(BPE6_SPARE_FLOW)/results/ihp-sg13g2/bpe/spare
BPE6_WORKLOAD = -I $(BPE6_SRC)/tb $(BPE6_SRC)/tb/bpe_tb.sv +test=workload +period_ns=8.316

.PHONY: views-bpe6
views-bpe6: bpe6-spare bpe6-src
	$(call handoff_views,$(PNR_VIEWS_ROOT)/$(BPE6_VIEWS),$(BPE6_SPARE_FLOW)/bpe_spare.gds,$(BPE6_SPARE_FLOW)/bpe_spare.def,$(BPE6_SPARE_FLOW)/spare,$(BPE6_SPARE_RESULTS)/6_final.odb,$(BPE6_SPARE_FLOW)/bpe_spare.v,$(BPE6_WORKLOAD),$(BPE6_CONFIG),build/signoff/views_$(BPE6_VIEWS),--spare-prefix $(SPARE_PREFIX),$(SPARE_PREFIX),bist-faults NETSIM_LANES=6)

# Spare cells on the derivative's routed database, by release 1.2's plan and stage. R23's fix is
# in the derivative's RTL, so no lane patch is given and only the reach rule holds.
BPE6_FINAL_DIR := $(abspath $(BPE6_FLOW))
BPE6_SPARE_DIR := $(BPE6_DIR)/spare
BPE6_SPARE_FLOW := $(BPE6_SPARE_DIR)/flow
BPE6_SPARE = SPARE_DIR=$(BPE6_SPARE_DIR) SPARE_START_DB=$(BPE6_FINAL_DIR)/results/ihp-sg13g2/bpe/base/6_final.odb \
	SPARE_START_DEF=$(BPE6_FINAL_DIR)/bpe_final.def SPARE_START_SPEF=$(BPE6_FINAL_DIR)/eco_slow.spef \
	SPARE_START_SDC=$(BPE6_FINAL_DIR)/results/ihp-sg13g2/bpe/base/6_final.sdc \
	SPARE_START_DONE=$(BPE6_FINAL_DIR)/stamps/final.done SPARE_NETLIST=$(BPE6_DIR)/synth/bpe.v \
	SPARE_SETTINGS=$(BPE6_SETTINGS) SPARE_LANE_PATCH=

.PHONY: bpe6-spare
bpe6-spare: bpe6-final
	$(MAKE) --no-print-directory spare-final $(BPE6_SPARE)

# THE DERIVATIVE'S RELEASE 1.1
# A new layout of the derivative with the ring fixes of releases 1.3 and 1.4 (R40, R42) in its RTL
# and their runs in its testbench, built by the derivative's targets above on the copies and folders
# that these variables name. eco/bpe6_ring/tb.patch merges the two testbench patches into the
# derivative's testbench, and tests/rtl/short_reset.patch adds the run of a short core reset.
# The list starts from the derivative's own patches, not from BPE6_PATCHES, which a make called from
# a recipe of these targets inherits as the longer list.
BPE6_RING_PATCHES = $(SPARE_PATCHES) $(sort $(wildcard eco/bpe6/*.patch)) eco/metal/rtl.patch eco/readback/rtl.patch \
	eco/bpe6_ring/tb.patch tests/rtl/short_reset.patch
BPE6_RING = BPE6_DIR=build/bpe6_ring BPE6_PATCHES="$(BPE6_RING_PATCHES)" BPE6_CONFIG=signoff/bpe6_ring.toml \
	BPE6_VIEWS=bpe6_ring BPE6_SIGNOFF_FLAGS="$(RELEASED_FLAGS)"
BPE6_RING_TARGETS := bpe6-src bpe6-synth $(addprefix bpe6-,$(BPE6_STAGES)) bpe6-spare bpe6-equiv bpe6-early \
	bpe6-check-floorplan function-bpe6 function-bpe6-kit signoff-bpe6 views-bpe6

.PHONY: $(subst bpe6,bpe6-ring,$(BPE6_RING_TARGETS))
$(subst bpe6,bpe6-ring,$(BPE6_RING_TARGETS)):
	$(MAKE) --no-print-directory $(subst bpe6-ring,bpe6,$@) $(BPE6_RING)

# The interface check compares the new layout with the derivative's release 1.0.
signoff-bpe6-ring: bpe6-spare
