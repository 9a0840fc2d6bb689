# Release 1.2: spare cells on release 1.1's final database. scripts/spare_plan.py chooses the
# clusters from the placed logic, laypnr places the spares and their tie cells into free sites and
# routes the tie nets, and the flow finishes the copy as its own variant, spare, in
# build/spare/flow. Each step is redone when the content of its inputs changes.

include flow/spare.mk

SPARE_FLOW := $(abspath $(SPARE_DIR))/flow
SPARE_RESULTS := $(SPARE_FLOW)/results/ihp-sg13g2/bpe/spare
SPARE_START_DB := $(ECO_RESULTS)/6_final.odb
SPARE_START_DEF := $(ECO_FLOW)/bpe_eco.def
SPARE_START_SPEF := $(ECO_FLOW)/eco_slow.spef
SPARE_START_SDC := $(ECO_RESULTS)/6_final.sdc
SPARE_START_DONE := $(ECO_STAMPS)/final.done
SPARE_NETLIST := $(ECO_DIR)/synth/bpe.v
SPARE_SETTINGS := flow/config.mk
# Release 1.1's patch, which each lane's spares must be able to make again. Left empty where the
# design holds R23's fix in its RTL.
SPARE_LANE_PATCH := $(ECO_FLOW)/patch.txt
SPARE_STAMPS := $(SPARE_FLOW)/stamps
SPARE_TIMES := $(SPARE_FLOW)/times.txt
SPARE_REPORTS := $(SPARE_FLOW)/reports
SPARE_THREADS ?= 8
SPARE_RUN = $(PNR_EXE) -exit -no_init -threads $(SPARE_THREADS)
SPARE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SPARE_SETTINGS)) WORK_HOME=$(SPARE_FLOW) FLOW_VARIANT=spare \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SPARE_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SPARE_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC))

spare_timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(SPARE_TIMES)

.PHONY: spare-layout spare-final spare-timing

# PLAN AND LAYOUT
SPARE_LAYOUT_INPUTS = $(SPARE_START_DB) $(SPARE_START_DEF) $(SPARE_LANE_PATCH) $(SPARE_START_SPEF) \
	flow/spare.mk flow/eco.mk flow/register_slack.tcl scripts/spare_plan.py scripts/check_released.py \
	flow/spare_insert.tcl flow/global_route.tcl tools/spare.mk
SPARE_FINAL_INPUTS = $(SPARE_STAMPS)/layout.sum flow/report_stage.tcl flow/timing.mk flow/picture_spare.py

spare-layout: $(SPARE_STAMPS)/layout.done

$(SPARE_STAMPS)/layout.sum: $(SPARE_START_DONE) FORCE
	@mkdir -p $(SPARE_STAMPS)
	$(call content_sum,$(SPARE_LAYOUT_INPUTS))

$(SPARE_STAMPS)/layout.done: $(SPARE_STAMPS)/layout.sum
	rm -rf $(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_FLOW)/logs $(SPARE_FLOW)/objects $(SPARE_TIMES) $(SPARE_STAMPS)/final.done
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	CORNER_LIBS="$(PNR_SLOW_LIBS)" START_DB=$(SPARE_START_DB) RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl \
		SPEF=$(SPARE_START_SPEF) DESIGN_SDC=$(abspath $(PNR_SDC)) SLACK_REPORT=$(SPARE_FLOW)/slack.txt \
		$(SPARE_RUN) $(abspath flow/register_slack.tcl) > $(SPARE_FLOW)/slack.log 2>&1 || { tail -n 20 $(SPARE_FLOW)/slack.log; exit 1; }
	grep '^registers:' $(SPARE_FLOW)/slack.log
	python3 scripts/spare_plan.py --def $(SPARE_START_DEF) --lef $(PNR_LEFS) --liberty $(firstword $(PNR_SLOW_LIBS)) \
		--rc $(PNR_PLATFORM)/setRC.tcl --settings flow/spare.mk $(if $(SPARE_LANE_PATCH),--lane-patch $(SPARE_LANE_PATCH)) \
		--slacks $(SPARE_FLOW)/slack.txt --plan $(SPARE_FLOW)/plan.txt --report $(SPARE_FLOW)/plan.json \
		--reach $(SPARE_FLOW)/reach.txt | tee $(SPARE_FLOW)/plan.log
	$(call spare_timed,spare_insert,cd $(SPARE_FLOW) && SLOW_LIBS="$(PNR_SLOW_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)" \
		START_DB=$(SPARE_START_DB) RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl DESIGN_SDC=$(abspath $(PNR_SDC)) \
		SPARE_PLAN=$(SPARE_FLOW)/plan.txt SPARE_NETS=$(SPARE_FLOW)/nets.txt \
		MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
		FILL_CELLS="$(ECO_FILL_CELLS)" SPARE_CONGESTION=$(SPARE_REPORTS)/congestion.rpt \
		SPARE_DRC=$(SPARE_REPORTS)/drc.rpt SPARE_ANTENNAS=$(SPARE_REPORTS)/antennas.rpt \
		SPARE_DB=$(SPARE_RESULTS)/5_route.odb \
		$(SPARE_RUN) $(abspath flow/spare_insert.tcl) > $(SPARE_FLOW)/spare_insert.log 2>&1 \
		|| { tail -n 30 $(SPARE_FLOW)/spare_insert.log; exit 1; })
	@grep -E '^(spares:|cells:|after insertion)|DPL-|GRT-9010' $(SPARE_FLOW)/spare_insert.log
	@! grep -E 'GRT-9010' $(SPARE_FLOW)/spare_insert.log || { echo "spare: global routing overflowed"; exit 1; }
	@$(call check_drc,$(SPARE_REPORTS)/drc.rpt)
	@grep -q 'Found 0 net violations' $(SPARE_FLOW)/spare_insert.log || { echo "spare: antenna violations"; exit 1; }
	cp $(SPARE_START_SDC) $(SPARE_RESULTS)/5_route.sdc
	touch $@

# FINAL
# The flow's final steps on the database with spares, then a comparison of every cell of release
# 1.1 with its place, orientation and master in the new DEF.
spare-final: $(SPARE_STAMPS)/final.done

$(SPARE_STAMPS)/final.sum: $(SPARE_STAMPS)/layout.done FORCE
	$(call content_sum,$(SPARE_FINAL_INPUTS))

$(SPARE_STAMPS)/final.done: $(SPARE_STAMPS)/final.sum
	rm -f $(SPARE_RESULTS)/6_* $(SPARE_FLOW)/bpe_spare.*
	$(call spare_timed,final,$(SPARE_ORFS) do-finish)
	$(call spare_timed,gds,$(SPARE_ORFS) do-gds)
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_FLOW)/bpe_spare.def
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_FLOW)/bpe_spare.gds
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_FLOW)/bpe_spare.v
	python3 scripts/check_released.py --start $(SPARE_START_DEF) --final $(SPARE_FLOW)/bpe_spare.def \
		--prefix $(SPARE_PREFIX) | tee $(SPARE_FLOW)/released.txt
	$(call spare_timed,timing,$(MAKE) --no-print-directory spare-timing)
	$(call spare_timed,picture,cd $(SPARE_FLOW) && QT_QPA_PLATFORM=offscreen \
		python3 $(abspath flow/picture_spare.py) --def $(SPARE_FLOW)/bpe_spare.def --lef $(PNR_LEFS) \
		--prefix $(SPARE_PREFIX) --run $(RUN) --commit $$(git -C $(CURDIR) rev-parse --short HEAD) \
		--output $(SPARE_FLOW)/bpe_spare_clusters.png > $(SPARE_FLOW)/picture.log 2>&1 \
		|| { tail -n 20 $(SPARE_FLOW)/picture.log; exit 1; })
	cat $(SPARE_TIMES)
	touch $@

# TIMING
# The func constraints at both corners, one session a corner.
spare-timing:
	cd $(SPARE_FLOW) && rm -f spare_timing.rpt && for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; scale=$(SLOW_CAPACITANCE_SCALE); else libs="$(PNR_FAST_LIBS)"; scale=$(FAST_CAPACITANCE_SCALE); fi; \
		STAGE=spare CORNER=$$corner CORNER_LIBS="$$libs" CAPACITANCE_SCALE=$$scale STAGE_DB=$(SPARE_RESULTS)/6_final.odb \
		PARASITICS=extracted SPEF=$(SPARE_FLOW)/spare_$$corner.spef DESIGN_SDC=$(abspath $(PNR_SDC)) \
		RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl RCX_RULES=$(PNR_PLATFORM)/IHP_rcx_patterns.rules \
		$(SPARE_RUN) $(abspath flow/report_stage.tcl) > spare_timing_$$corner.log 2>&1 \
		|| { tail -n 20 spare_timing_$$corner.log; exit 1; }; \
		grep -v -E '^(read |generated-by|\[INFO)' spare_timing_$$corner.log >> spare_timing.rpt; \
	done; grep -E '^(spare,|setup|worst|hold|clk|ring_clk)' spare_timing.rpt

# HAND-OFF VIEWS
# Release 1.2's views, built as those of the releases before it. The scan simulation counts the
# spare flip-flops apart from the chains.
SPARE_WORKLOAD = -I $(SPARE_SRC)/tb $(SPARE_SRC)/tb/bpe_tb.sv +test=workload +period_ns=8.316

.PHONY: views-1.2
views-1.2: $(SPARE_STAMPS)/final.done spare-src
	$(call handoff_views,$(PNR_VIEWS_ROOT)/1.2,$(SPARE_FLOW)/bpe_spare.gds,$(SPARE_FLOW)/bpe_spare.def,$(SPARE_FLOW)/spare,$(SPARE_RESULTS)/6_final.odb,$(SPARE_FLOW)/bpe_spare.v,$(SPARE_WORKLOAD),$(SPARE_CONFIG),build/signoff/views_1.2,--spare-prefix $(SPARE_PREFIX),$(SPARE_PREFIX))
