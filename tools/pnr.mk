# Place and route with laypnr on OpenROAD-flow-scripts, from the synthesized netlist to a placed
# DEF. Each target redoes its stage when the content of its inputs changes: a sum of the inputs
# is kept in build/flow/stamps and rewritten only when it differs, so file dates alone redo nothing.

PNR_EXE ?= /usr/local/bin/laypnr
PNR_VIEWER ?= openroad
PNR_CORES ?= 4
PNR_NETLIST ?= build/synth/bpe.v
PNR_SDC ?= constraints/func.sdc
PNR_BUILD ?= build/flow

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
PNR_LEFS = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(PNR_SRAMS),$(PNR_SRAM)/lef/$(sram).lef)
PNR_SLOW_LIBS = $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PNR_SRAMS),$(PNR_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)

PNR_WORK := $(abspath $(PNR_BUILD))
PNR_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/bpe/base
PNR_STAMPS := $(PNR_WORK)/stamps
PNR_TIMES := $(PNR_WORK)/times.txt
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_CORES)

# The flow is told that synthesis is done: its results folder holds the netlist and SDC.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC))

# Runs a command and appends its wall time to the record of the stages.
timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_TIMES)

FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) flow/config.mk flow/floorplan.py flow/tracks.tcl \
	flow/scan_clock.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/taps.tcl \
	tools/pnr.mk
PLACE_INPUTS = $(PNR_STAMPS)/floorplan.sum flow/scan_stitch.tcl flow/write_placed.tcl \
	flow/report_timing.tcl flow/check_placed.tcl
PICTURE_INPUTS = $(PNR_STAMPS)/place.sum flow/picture.tcl

define content_sum
	@mkdir -p $(PNR_STAMPS)
	@for file in $(1); do test -f $$file || { echo "pnr: missing input $$file"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE floorplan place picture
FORCE:

floorplan: $(PNR_STAMPS)/floorplan.done
place: $(PNR_STAMPS)/place.done
picture: $(PNR_STAMPS)/picture.done

# The netlist is a prerequisite too, so that a build from scratch runs synthesis first.
$(PNR_STAMPS)/floorplan.sum: $(PNR_NETLIST) FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS))
$(PNR_STAMPS)/place.sum: $(PNR_STAMPS)/floorplan.done FORCE
	$(call content_sum,$(PLACE_INPUTS))
$(PNR_STAMPS)/picture.sum: $(PNR_STAMPS)/place.done FORCE
	$(call content_sum,$(PICTURE_INPUTS))

# FLOORPLAN
$(PNR_STAMPS)/floorplan.done: $(PNR_STAMPS)/floorplan.sum
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects $(PNR_TIMES)
	mkdir -p $(PNR_RESULTS) $(PNR_WORK)/geometry
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) --lef $(PNR_LEFS) \
		--tcl $(PNR_WORK)/geometry/bpe.tcl --make $(PNR_WORK)/geometry/bpe.mk \
		--report $(PNR_WORK)/geometry/bpe.txt
	$(call timed,floorplan,$(ORFS) do-1_synth do-floorplan)
	touch $@

# PLACE
# The DEF is what the early sign-off run and the floorplan check read, and the netlist is
# what the equivalence check proves.
$(PNR_STAMPS)/place.done: $(PNR_STAMPS)/place.sum
	rm -f $(PNR_RESULTS)/3_* $(PNR_WORK)/bpe_placed.*
	sed -i '/^place\|^write\|^timing\|^picture/d' $(PNR_TIMES)
	$(call timed,place,$(ORFS) do-place)
	$(call timed,write,cd $(PNR_WORK) && RESULTS_DIR=$(PNR_RESULTS) \
		PLACED_DEF=$(PNR_WORK)/bpe_placed.def PLACED_VERILOG=$(PNR_WORK)/bpe_placed.v \
		$(PNR_RUN) $(abspath flow/write_placed.tcl) > $(PNR_WORK)/write_placed.log)
	$(call timed,timing,cd $(PNR_WORK) && RESULTS_DIR=$(PNR_RESULTS) SDC=$(abspath $(PNR_SDC)) \
		SLOW_LIBS="$(PNR_SLOW_LIBS)" RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl \
		$(PNR_RUN) $(abspath flow/report_timing.tcl) > $(PNR_WORK)/place_timing.rpt)
	$(call timed,check,cd $(PNR_WORK) && RESULTS_DIR=$(PNR_RESULTS) SDC=$(abspath $(PNR_SDC)) \
		SLOW_LIBS="$(PNR_SLOW_LIBS)" $(PNR_RUN) $(abspath flow/check_placed.tcl) > $(PNR_WORK)/check_placed.log 2>&1 \
		|| { tail -n 30 $(PNR_WORK)/check_placed.log; exit 1; })
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(PNR_WORK)/check_placed.log \
		|| { echo "pnr: a constraint matches nothing"; exit 1; }
	cat $(PNR_TIMES)
	touch $@

# PICTURE
$(PNR_STAMPS)/picture.done: $(PNR_STAMPS)/picture.sum
	sed -i '/^picture/d' $(PNR_TIMES)
	$(call timed,picture,cd $(PNR_WORK) && QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS)" \
		DEF=$(PNR_WORK)/bpe_placed.def OUTPUT=$(PNR_WORK)/bpe_placed.png \
		$(PNR_VIEWER) -exit -no_init -threads $(PNR_CORES) $(abspath flow/picture.tcl) \
		> $(PNR_WORK)/picture.log 2>&1)
	test -s $(PNR_WORK)/bpe_placed.png
	touch $@
