FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = bpe
export DESIGN_NICKNAME = bpe
export PLATFORM = ihp-sg13g2

# Synthesis runs on its own, so the flow starts from its netlist.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bpe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# MACROS
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
# The outline was fixed at RTL freeze from the routed area of run R004 (1.2:1 at 52%), and chip
# integration holds it. floorplan.py places the macro rows, pins and straps inside it.
export DIE_AREA = 0 0 2091.84 1742.58
export CORE_AREA = 10.08 11.34 2081.76 1731.24
export FLOORPLAN_GEOMETRY = $(WORK_HOME)/geometry/bpe.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The keep-outs and channel blockages of macros.tcl replace the macro placer's halos.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/taps.tcl

# PLACE
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# The cell library's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# The tree builder spends skew on timing unless its skew is bounded.
export TREE_MAX_SKEW = 0.25
export PRE_CTS_TCL = $(FLOW_DIR)/port_buffers.tcl
# Timing is repaired in the hook, once the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export DESIGN_SDC = $(SDC_FILE)
# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The platform script sets the layers for placement, and this one the adjustments for routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# FINISH
# Decap cells break rule M1.b of the kit, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
