# Release 1.4: a metal-only fix on release 1.3's final database. The patched RTL is synthesized, the
# patch from the two netlists, with the new registers and one rewired enable, is mapped onto the
# spares by scripts/metal_plan.py, and laypnr rewires and reroutes a copy of the database. The flow's
# final report and GDS merge then run on the copy as its own variant, readback, in
# build/readback/flow. Each step is redone when the content of its inputs changes.

include flow/readback.mk

READBACK_FLOW := $(abspath $(READBACK_DIR))/flow
READBACK_RESULTS := $(READBACK_FLOW)/results/ihp-sg13g2/bpe/readback
READBACK_START_DB := $(METAL_RESULTS)/6_final.odb
READBACK_START_DEF := $(METAL_FLOW)/bpe_metal.def
READBACK_START_NETLIST := $(METAL_FLOW)/bpe_metal.v
READBACK_START_SDC := $(METAL_RESULTS)/6_final.sdc
READBACK_START_DONE := $(METAL_STAMPS)/final.done
READBACK_STAMPS := $(READBACK_FLOW)/stamps
READBACK_TIMES := $(READBACK_FLOW)/times.txt
READBACK_REPORTS := $(READBACK_FLOW)/reports
READBACK_THREADS ?= 8
READBACK_RUN = $(PNR_EXE) -exit -no_init -threads $(READBACK_THREADS)
READBACK_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(READBACK_FLOW) FLOW_VARIANT=readback \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(READBACK_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(READBACK_DIR)/synth/bpe.v) SDC_FILE=$(abspath $(PNR_SDC))
READBACK_MIX = $(foreach item,$(SPARE_MIX),$(firstword $(subst :, ,$(item))))

readback_timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(READBACK_TIMES)

.PHONY: readback-layout readback-final readback-timing

# PATCH AND REWIRING
READBACK_LAYOUT_INPUTS = $(READBACK_START_DB) $(READBACK_START_DEF) $(READBACK_START_NETLIST) $(SPARE_FLOW)/reach.txt \
	$(METAL_DIR)/synth/bpe.v $(READBACK_DIR)/synth/bpe.v scripts/eco_patch.py scripts/metal_plan.py scripts/spare_plan.py \
	flow/metal_eco.tcl flow/global_route.tcl flow/eco.mk flow/spare.mk flow/readback.mk tools/readback.mk
READBACK_FINAL_INPUTS = $(READBACK_STAMPS)/layout.sum flow/report_stage.tcl flow/timing.mk flow/report_paths.tcl \
	flow/report_leaves.tcl flow/picture_metal.py flow/picture_eco.py

readback-layout: $(READBACK_STAMPS)/layout.done

$(READBACK_STAMPS)/layout.sum: $(READBACK_START_DONE) readback-synth metal-synth FORCE
	@mkdir -p $(READBACK_STAMPS)
	$(call content_sum,$(READBACK_LAYOUT_INPUTS))

$(READBACK_STAMPS)/layout.done: $(READBACK_STAMPS)/layout.sum
	rm -rf $(READBACK_RESULTS) $(READBACK_REPORTS) $(READBACK_FLOW)/logs $(READBACK_FLOW)/objects $(READBACK_TIMES) \
		$(READBACK_STAMPS)/final.done
	mkdir -p $(READBACK_RESULTS) $(READBACK_REPORTS)
	python3 scripts/eco_patch.py --released $(READBACK_START_NETLIST) --released-synth $(METAL_DIR)/synth/bpe.v \
		--new $(READBACK_DIR)/synth/bpe.v --def $(READBACK_START_DEF) \
		--liberty $(firstword $(PNR_SLOW_LIBS)) --constant scan_en=0 --constant test_mode=0 --inserted 'scan_out*' \
		--prefix $(READBACK_PREFIX) --mix $(READBACK_MIX) --rectify-depth $(READBACK_RECTIFY_DEPTH) \
		--patch $(READBACK_FLOW)/patch.txt --report $(READBACK_FLOW)/patch.rpt > $(READBACK_FLOW)/patch.log 2>&1 \
		|| { tail -n 30 $(READBACK_FLOW)/patch.log; exit 1; }
	grep -E '^(changed|new registers|register|replaced|cells added|nets reused|patched)' $(READBACK_FLOW)/patch.rpt \
		| grep -v 'rsp_data' || true
	python3 scripts/metal_plan.py --patch $(READBACK_FLOW)/patch.txt --def $(READBACK_START_DEF) --lef $(PNR_LEFS) \
		--settings flow/spare.mk --reach $(SPARE_FLOW)/reach.txt --net-prefix $(READBACK_NET_PREFIX) \
		--plan $(READBACK_FLOW)/plan.txt --report $(READBACK_FLOW)/plan.json --used $(READBACK_FLOW)/used.txt \
		| tee $(READBACK_FLOW)/plan.log
	$(call readback_timed,metal_eco,cd $(READBACK_FLOW) && SLOW_LIBS="$(PNR_SLOW_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)" \
		START_DB=$(READBACK_START_DB) RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl DESIGN_SDC=$(abspath $(PNR_SDC)) \
		METAL_PLAN=$(READBACK_FLOW)/plan.txt \
		MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
		METAL_CONGESTION=$(READBACK_REPORTS)/congestion.rpt METAL_DRC=$(READBACK_REPORTS)/drc.rpt \
		METAL_ANTENNAS=$(READBACK_REPORTS)/antennas.rpt METAL_DB=$(READBACK_RESULTS)/6_1_fill.odb \
		$(READBACK_RUN) $(abspath flow/metal_eco.tcl) > $(READBACK_FLOW)/metal_eco.log 2>&1 \
		|| { tail -n 30 $(READBACK_FLOW)/metal_eco.log; exit 1; })
	@grep -E '^(metal:|cells:|after rewiring)|GRT-9010' $(READBACK_FLOW)/metal_eco.log
	@! grep -E 'GRT-9010' $(READBACK_FLOW)/metal_eco.log || { echo "readback: global routing overflowed"; exit 1; }
	@$(call check_drc,$(READBACK_REPORTS)/drc.rpt)
	@grep -q 'Found 0 net violations' $(READBACK_FLOW)/metal_eco.log || { echo "readback: antenna violations"; exit 1; }
	cp $(READBACK_START_SDC) $(READBACK_RESULTS)/5_route.sdc
	cp $(READBACK_START_SDC) $(READBACK_RESULTS)/6_1_fill.sdc
	touch $@

# FINAL
# The flow's final report and GDS merge on the rewired database, whose fill is the start's, then a
# comparison of every cell of release 1.3 with its place, orientation and master in the new DEF.
readback-final: $(READBACK_STAMPS)/final.done

$(READBACK_STAMPS)/final.sum: $(READBACK_STAMPS)/layout.done FORCE
	$(call content_sum,$(READBACK_FINAL_INPUTS))

$(READBACK_STAMPS)/final.done: $(READBACK_STAMPS)/final.sum
	rm -f $(READBACK_RESULTS)/6_final* $(READBACK_FLOW)/bpe_readback.*
	$(call readback_timed,final,$(READBACK_ORFS) do-6_final.sdc do-6_report)
	$(call readback_timed,gds,$(READBACK_ORFS) do-gds)
	cp $(READBACK_RESULTS)/6_final.def $(READBACK_FLOW)/bpe_readback.def
	cp $(READBACK_RESULTS)/6_final.gds $(READBACK_FLOW)/bpe_readback.gds
	cp $(READBACK_RESULTS)/6_final.v $(READBACK_FLOW)/bpe_readback.v
	python3 scripts/check_released.py --start $(READBACK_START_DEF) --final $(READBACK_FLOW)/bpe_readback.def \
		--prefix $(READBACK_NET_PREFIX) | tee $(READBACK_FLOW)/released.txt
	$(call readback_timed,timing,$(MAKE) --no-print-directory readback-timing)
	$(call readback_timed,picture,cd $(READBACK_FLOW) && \
		python3 $(abspath flow/picture_metal.py) --def $(READBACK_FLOW)/bpe_readback.def --lef $(PNR_LEFS) \
		--plan $(READBACK_FLOW)/plan.json --run $(RUN) --commit $$(git -C $(CURDIR) rev-parse --short HEAD) \
		--release 1.4 --start 1.3 --output $(READBACK_FLOW)/bpe_readback_fix.png > $(READBACK_FLOW)/picture.log 2>&1 \
		|| { tail -n 20 $(READBACK_FLOW)/picture.log; exit 1; })
	cat $(READBACK_TIMES)
	touch $@

# TIMING
# Every touched pin in each mode at both corners, one session a corner, and the arrivals on each
# leaf net that took a new flip-flop.
READBACK_PINS = $(shell python3 -c "import json; plan = json.load(open('$(READBACK_FLOW)/plan.json')); \
	print(' '.join(sorted({f'{inst}/{pin}' for inst, pin, net in plan['connections'] \
	if pin not in ('Y', 'X', 'Q', 'L_HI', 'CLK', 'RESET_B')})))" 2>/dev/null)
READBACK_LEAVES = $(shell python3 -c "import json; print(' '.join(sorted({leg['net'] for leg in \
	json.load(open('$(READBACK_FLOW)/plan.json'))['clocks']})))" 2>/dev/null)

readback-timing:
	cd $(READBACK_FLOW) && rm -f readback_timing.rpt && for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; scale=$(SLOW_CAPACITANCE_SCALE); else libs="$(PNR_FAST_LIBS)"; scale=$(FAST_CAPACITANCE_SCALE); fi; \
		STAGE=readback CORNER=$$corner CORNER_LIBS="$$libs" CAPACITANCE_SCALE=$$scale STAGE_DB=$(READBACK_RESULTS)/6_final.odb \
		PARASITICS=extracted SPEF=$(READBACK_FLOW)/readback_$$corner.spef DESIGN_SDC=$(abspath $(PNR_SDC)) \
		RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl RCX_RULES=$(PNR_PLATFORM)/IHP_rcx_patterns.rules \
		$(READBACK_RUN) $(abspath flow/report_stage.tcl) > readback_timing_$$corner.log 2>&1 \
		|| { tail -n 20 readback_timing_$$corner.log; exit 1; }; \
		grep -v -E '^(read |generated-by|\[INFO)' readback_timing_$$corner.log >> readback_timing.rpt; \
		for mode in $(PNR_MODES); do \
			CORNER=$$corner CORNER_LIBS="$$libs" STAGE_DB=$(READBACK_RESULTS)/6_final.odb SPEF=$(READBACK_FLOW)/readback_$$corner.spef \
			DESIGN_SDC=$(abspath constraints)/$$mode.sdc REPORT_PINS='$(READBACK_PINS)' \
			$(READBACK_RUN) $(abspath flow/report_paths.tcl) > readback_paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 readback_paths_$${mode}_$$corner.log; exit 1; }; \
		done; \
		CORNER=$$corner CORNER_LIBS="$$libs" STAGE_DB=$(READBACK_RESULTS)/6_final.odb SPEF=$(READBACK_FLOW)/readback_$$corner.spef \
		DESIGN_SDC=$(abspath constraints/func.sdc) LEAF_NETS='$(READBACK_LEAVES)' \
		$(READBACK_RUN) $(abspath flow/report_leaves.tcl) > readback_leaves_$$corner.log 2>&1 \
		|| { tail -n 20 readback_leaves_$$corner.log; exit 1; }; \
	done; grep -E '^(readback,|setup|worst|hold|clk|ring_clk)' readback_timing.rpt; grep -h '^leaf' readback_leaves_*.log
	python3 scripts/touched_slack.py $(READBACK_FLOW)/readback_paths_*.log | tee $(READBACK_FLOW)/touched_slack.txt

# HAND-OFF VIEWS
# Release 1.4's views, built as those of release 1.3. Its used spare flip-flops are on the chains.
READBACK_WORKLOAD = -I $(READBACK_SRC)/tb $(READBACK_SRC)/tb/bpe_tb.sv +test=workload +period_ns=8.316

.PHONY: views-1.4
views-1.4: $(READBACK_STAMPS)/final.done readback-src
	$(call handoff_views,$(PNR_VIEWS_ROOT)/1.4,$(READBACK_FLOW)/bpe_readback.gds,$(READBACK_FLOW)/bpe_readback.def,$(READBACK_FLOW)/readback,$(READBACK_RESULTS)/6_final.odb,$(READBACK_FLOW)/bpe_readback.v,$(READBACK_WORKLOAD),$(READBACK_CONFIG),build/signoff/views_1.4,--spare-prefix $(SPARE_PREFIX) --used $(READBACK_FLOW)/used.txt,$(SPARE_PREFIX),bist-faults)

# THE ERRATUM ON RELEASE 1.3 AND THE PROBE ON RELEASE 1.4
.PHONY: answer-capture-1.4
answer-capture-1.4: readback-src
	$(MAKE) --no-print-directory answer-capture PROBE_SRC=$(READBACK_SRC) PROBE_DIR=build/probe_1.4
