# Release 1.3: a metal-only fix on release 1.2's final database. The patched RTL is synthesized, the
# patch from the two netlists is mapped onto the spares by scripts/metal_plan.py, and laypnr rewires
# and reroutes a copy of the database. The flow's final report and GDS merge then run on the copy
# as its own variant, metal, in build/metal/flow. Each step is redone when the content of its
# inputs changes.

include flow/metal.mk

METAL_FLOW := $(abspath $(METAL_DIR))/flow
METAL_RESULTS := $(METAL_FLOW)/results/ihp-sg13g2/bpe/metal
METAL_START_DB := $(SPARE_RESULTS)/6_final.odb
METAL_START_DEF := $(SPARE_FLOW)/bpe_spare.def
METAL_START_NETLIST := $(SPARE_FLOW)/bpe_spare.v
METAL_START_SDC := $(SPARE_RESULTS)/6_final.sdc
METAL_START_DONE := $(SPARE_STAMPS)/final.done
METAL_STAMPS := $(METAL_FLOW)/stamps
METAL_TIMES := $(METAL_FLOW)/times.txt
METAL_REPORTS := $(METAL_FLOW)/reports
METAL_THREADS ?= 8
METAL_RUN = $(PNR_EXE) -exit -no_init -threads $(METAL_THREADS)
METAL_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(METAL_FLOW) FLOW_VARIANT=metal \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(METAL_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(METAL_DIR)/synth/bpe.v) SDC_FILE=$(abspath $(PNR_SDC))

metal_timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(METAL_TIMES)

.PHONY: metal-layout metal-final metal-timing

# PATCH AND REWIRING
METAL_LAYOUT_INPUTS = $(METAL_START_DB) $(METAL_START_DEF) $(METAL_START_NETLIST) $(SPARE_FLOW)/reach.txt \
	$(ECO_DIR)/synth/bpe.v $(METAL_DIR)/synth/bpe.v scripts/eco_patch.py scripts/metal_plan.py scripts/spare_plan.py \
	flow/metal_eco.tcl flow/global_route.tcl flow/eco.mk flow/spare.mk flow/metal.mk tools/metal.mk
METAL_FINAL_INPUTS = $(METAL_STAMPS)/layout.sum flow/report_stage.tcl flow/timing.mk flow/report_paths.tcl flow/picture_metal.py flow/picture_eco.py

metal-layout: $(METAL_STAMPS)/layout.done

$(METAL_STAMPS)/layout.sum: $(METAL_START_DONE) metal-synth eco-synth FORCE
	@mkdir -p $(METAL_STAMPS)
	$(call content_sum,$(METAL_LAYOUT_INPUTS))

$(METAL_STAMPS)/layout.done: $(METAL_STAMPS)/layout.sum
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_FLOW)/logs $(METAL_FLOW)/objects $(METAL_TIMES) $(METAL_STAMPS)/final.done
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	python3 scripts/eco_patch.py --released $(METAL_START_NETLIST) --released-synth $(ECO_DIR)/synth/bpe.v \
		--new $(METAL_DIR)/synth/bpe.v --def $(METAL_START_DEF) \
		--liberty $(firstword $(PNR_SLOW_LIBS)) --constant scan_en=0 --constant test_mode=0 --inserted 'scan_out*' \
		--prefix metal_f1 --patch $(METAL_FLOW)/patch.txt --report $(METAL_FLOW)/patch.rpt > $(METAL_FLOW)/patch.log 2>&1 \
		|| { tail -n 30 $(METAL_FLOW)/patch.log; exit 1; }
	grep -E '^(changed|cells added|nets reused|patched)' $(METAL_FLOW)/patch.rpt
	python3 scripts/metal_plan.py --patch $(METAL_FLOW)/patch.txt --def $(METAL_START_DEF) --lef $(PNR_LEFS) \
		--settings flow/spare.mk --reach $(SPARE_FLOW)/reach.txt --net-prefix $(METAL_NET_PREFIX) \
		--plan $(METAL_FLOW)/plan.txt --report $(METAL_FLOW)/plan.json --used $(METAL_FLOW)/used.txt | tee $(METAL_FLOW)/plan.log
	$(call metal_timed,metal_eco,cd $(METAL_FLOW) && SLOW_LIBS="$(PNR_SLOW_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)" \
		START_DB=$(METAL_START_DB) RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl DESIGN_SDC=$(abspath $(PNR_SDC)) \
		METAL_PLAN=$(METAL_FLOW)/plan.txt \
		MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
		METAL_CONGESTION=$(METAL_REPORTS)/congestion.rpt METAL_DRC=$(METAL_REPORTS)/drc.rpt \
		METAL_ANTENNAS=$(METAL_REPORTS)/antennas.rpt METAL_DB=$(METAL_RESULTS)/6_1_fill.odb \
		$(METAL_RUN) $(abspath flow/metal_eco.tcl) > $(METAL_FLOW)/metal_eco.log 2>&1 \
		|| { tail -n 30 $(METAL_FLOW)/metal_eco.log; exit 1; })
	@grep -E '^(metal:|cells:|after rewiring)|GRT-9010' $(METAL_FLOW)/metal_eco.log
	@! grep -E 'GRT-9010' $(METAL_FLOW)/metal_eco.log || { echo "metal: global routing overflowed"; exit 1; }
	@$(call check_drc,$(METAL_REPORTS)/drc.rpt)
	@grep -q 'Found 0 net violations' $(METAL_FLOW)/metal_eco.log || { echo "metal: antenna violations"; exit 1; }
	cp $(METAL_START_SDC) $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_START_SDC) $(METAL_RESULTS)/6_1_fill.sdc
	touch $@

# FINAL
# The flow's final report and GDS merge on the rewired database, whose fill is the start's, then a
# comparison of every cell of release 1.2 with its place, orientation and master in the new DEF.
metal-final: $(METAL_STAMPS)/final.done

$(METAL_STAMPS)/final.sum: $(METAL_STAMPS)/layout.done FORCE
	$(call content_sum,$(METAL_FINAL_INPUTS))

$(METAL_STAMPS)/final.done: $(METAL_STAMPS)/final.sum
	rm -f $(METAL_RESULTS)/6_final* $(METAL_FLOW)/bpe_metal.*
	$(call metal_timed,final,$(METAL_ORFS) do-6_final.sdc do-6_report)
	$(call metal_timed,gds,$(METAL_ORFS) do-gds)
	cp $(METAL_RESULTS)/6_final.def $(METAL_FLOW)/bpe_metal.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FLOW)/bpe_metal.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_FLOW)/bpe_metal.v
	python3 scripts/check_released.py --start $(METAL_START_DEF) --final $(METAL_FLOW)/bpe_metal.def \
		--prefix $(METAL_NET_PREFIX) | tee $(METAL_FLOW)/released.txt
	$(call metal_timed,timing,$(MAKE) --no-print-directory metal-timing)
	$(call metal_timed,picture,cd $(METAL_FLOW) && \
		python3 $(abspath flow/picture_metal.py) --def $(METAL_FLOW)/bpe_metal.def --lef $(PNR_LEFS) \
		--plan $(METAL_FLOW)/plan.json --run $(RUN) --commit $$(git -C $(CURDIR) rev-parse --short HEAD) \
		--output $(METAL_FLOW)/bpe_metal_fix.png > $(METAL_FLOW)/picture.log 2>&1 \
		|| { tail -n 20 $(METAL_FLOW)/picture.log; exit 1; })
	cat $(METAL_TIMES)
	touch $@

# TIMING
# The func constraints at both corners, one session a corner.
metal-timing:
	cd $(METAL_FLOW) && rm -f metal_timing.rpt && for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; scale=$(SLOW_CAPACITANCE_SCALE); else libs="$(PNR_FAST_LIBS)"; scale=$(FAST_CAPACITANCE_SCALE); fi; \
		STAGE=metal CORNER=$$corner CORNER_LIBS="$$libs" CAPACITANCE_SCALE=$$scale STAGE_DB=$(METAL_RESULTS)/6_final.odb \
		PARASITICS=extracted SPEF=$(METAL_FLOW)/metal_$$corner.spef DESIGN_SDC=$(abspath $(PNR_SDC)) \
		RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl RCX_RULES=$(PNR_PLATFORM)/IHP_rcx_patterns.rules \
		$(METAL_RUN) $(abspath flow/report_stage.tcl) > metal_timing_$$corner.log 2>&1 \
		|| { tail -n 20 metal_timing_$$corner.log; exit 1; }; \
		grep -v -E '^(read |generated-by|\[INFO)' metal_timing_$$corner.log >> metal_timing.rpt; \
		CORNER=$$corner CORNER_LIBS="$$libs" STAGE_DB=$(METAL_RESULTS)/6_final.odb SPEF=$(METAL_FLOW)/metal_$$corner.spef \
		DESIGN_SDC=$(abspath $(PNR_SDC)) REPORT_PINS='$(METAL_REPORT_PINS)' \
		$(METAL_RUN) $(abspath flow/report_paths.tcl) > metal_paths_$$corner.log 2>&1 \
		|| { tail -n 20 metal_paths_$$corner.log; exit 1; }; \
	done; grep -E '^(metal,|setup|worst|hold|clk|ring_clk)' metal_timing.rpt; grep -h -A2 -E '^(through|Endpoint)' metal_paths_*.log | grep -E 'through|slack|^[^ ]' | head -40

# HAND-OFF VIEWS
# Release 1.3's views, built as those of release 1.2, with the BIST run of a stuck cell in each SRAM.
METAL_WORKLOAD = -I $(METAL_SRC)/tb $(METAL_SRC)/tb/bpe_tb.sv +test=workload +period_ns=8.316

.PHONY: views-1.3
views-1.3: $(METAL_STAMPS)/final.done metal-src
	$(call handoff_views,$(PNR_VIEWS_ROOT)/1.3,$(METAL_FLOW)/bpe_metal.gds,$(METAL_FLOW)/bpe_metal.def,$(METAL_FLOW)/metal,$(METAL_RESULTS)/6_final.odb,$(METAL_FLOW)/bpe_metal.v,$(METAL_WORKLOAD),$(METAL_CONFIG),build/signoff/views_1.3,--spare-prefix $(SPARE_PREFIX),$(SPARE_PREFIX),bist-faults)
