# Release 1.1: the functional ECO on release 1.0's final database. The patched RTL is synthesized
# with the same script, the difference between the two netlists is turned into a patch of new
# cells, and laypnr places and routes the patch into a copy of the released database. The flow
# then finishes the copy as its own variant, eco, in build/eco/flow. Each step is redone when the
# content of its inputs changes.

ECO_FLOW := $(abspath $(ECO_DIR))/flow
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/bpe/eco
ECO_RELEASED_DB := $(PNR_RESULTS)/6_final.odb
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_TIMES := $(ECO_FLOW)/times.txt
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_THREADS ?= 8
ECO_RUN = $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS)
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR)/synth/bpe.v) SDC_FILE=$(abspath $(PNR_SDC))

eco_timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_TIMES)

.PHONY: eco-layout eco-final eco-timing

# PATCH AND LAYOUT
ECO_LAYOUT_INPUTS = $(ECO_RELEASED_DB) $(PNR_WORK)/bpe_final.v $(PNR_WORK)/bpe_final.def $(SYNTH_DIR)/bpe.v \
	$(ECO_DIR)/synth/bpe.v scripts/eco_patch.py flow/eco_patch.tcl flow/global_route.tcl flow/eco.mk tools/eco.mk
ECO_FINAL_INPUTS = $(ECO_STAMPS)/layout.sum flow/report_stage.tcl flow/timing.mk flow/picture_eco.py

eco-layout: $(ECO_STAMPS)/layout.done

$(ECO_STAMPS)/layout.sum: $(PNR_STAMPS)/final.done eco-synth FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_sum,$(ECO_LAYOUT_INPUTS))

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.sum
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FLOW)/logs $(ECO_FLOW)/objects $(ECO_TIMES) $(ECO_STAMPS)/final.done
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	python3 scripts/eco_patch.py --released $(PNR_WORK)/bpe_final.v --released-synth $(SYNTH_DIR)/bpe.v \
		--new $(ECO_DIR)/synth/bpe.v --def $(PNR_WORK)/bpe_final.def \
		--liberty $(firstword $(PNR_SLOW_LIBS)) --constant scan_en=0 --constant test_mode=0 --inserted 'scan_out*' \
		--patch $(ECO_FLOW)/patch.txt --report $(ECO_FLOW)/patch.rpt > $(ECO_FLOW)/patch.log 2>&1 \
		|| { tail -n 30 $(ECO_FLOW)/patch.log; exit 1; }
	grep -E '^(changed|cells added|nets reused)' $(ECO_FLOW)/patch.rpt
	$(call eco_timed,eco_patch,cd $(ECO_FLOW) && SLOW_LIBS="$(PNR_SLOW_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)" \
		RELEASED_DB=$(ECO_RELEASED_DB) RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl DESIGN_SDC=$(abspath $(PNR_SDC)) \
		ECO_PATCH=$(ECO_FLOW)/patch.txt ECO_HOLD_MARGIN=$(ECO_PATCH_HOLD_MARGIN) ECO_NETS=$(ECO_FLOW)/nets.txt \
		MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
		FILL_CELLS="$(ECO_FILL_CELLS)" \
		ECO_CONGESTION=$(ECO_REPORTS)/congestion.rpt ECO_DRC=$(ECO_REPORTS)/drc.rpt \
		ECO_ANTENNAS=$(ECO_REPORTS)/antennas.rpt ECO_DB=$(ECO_RESULTS)/5_route.odb \
		$(ECO_RUN) $(abspath flow/eco_patch.tcl) > $(ECO_FLOW)/eco_patch.log 2>&1 || { tail -n 30 $(ECO_FLOW)/eco_patch.log; exit 1; })
	@grep -E '^(patch:|before repair|cells:|nets:)|RSZ-00(32|33|46|94|98)|Inserted|Resized' $(ECO_FLOW)/eco_patch.log
	@! grep -E 'GRT-9010' $(ECO_FLOW)/eco_patch.log || { echo "eco: global routing overflowed"; exit 1; }
	@$(call check_drc,$(ECO_REPORTS)/drc.rpt)
	@grep -q 'Found 0 net violations' $(ECO_FLOW)/eco_patch.log || { echo "eco: antenna violations"; exit 1; }
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

# FINAL
# The flow's final steps on the patched database: final report and extraction, then the GDS merge.
eco-final: $(ECO_STAMPS)/final.done

$(ECO_STAMPS)/final.sum: $(ECO_STAMPS)/layout.done FORCE
	$(call content_sum,$(ECO_FINAL_INPUTS))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sum
	rm -f $(ECO_RESULTS)/6_* $(ECO_FLOW)/bpe_eco.*
	$(call eco_timed,final,$(ECO_ORFS) do-finish)
	$(call eco_timed,gds,$(ECO_ORFS) do-gds)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/bpe_eco.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/bpe_eco.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FLOW)/bpe_eco.v
	$(call eco_timed,timing,$(MAKE) --no-print-directory eco-timing)
	$(call eco_timed,picture,cd $(ECO_FLOW) && QT_QPA_PLATFORM=offscreen \
		python3 $(abspath flow/picture_eco.py) --def $(ECO_FLOW)/bpe_eco.def --released-def $(PNR_WORK)/bpe_final.def \
		--lef $(PNR_LEFS) \
		--nets $(ECO_FLOW)/nets.txt --prefix eco_r23 --run $(RUN) --commit $$(git -C $(CURDIR) rev-parse --short HEAD) \
		--output $(ECO_FLOW)/bpe_eco_region.png > $(ECO_FLOW)/picture.log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/picture.log; exit 1; })
	cat $(ECO_TIMES)
	touch $@

# TIMING
# The func constraints at both corners on the patched layout, one session a corner.
eco-timing:
	cd $(ECO_FLOW) && rm -f eco_timing.rpt && for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; scale=$(SLOW_CAPACITANCE_SCALE); else libs="$(PNR_FAST_LIBS)"; scale=$(FAST_CAPACITANCE_SCALE); fi; \
		STAGE=eco CORNER=$$corner CORNER_LIBS="$$libs" CAPACITANCE_SCALE=$$scale STAGE_DB=$(ECO_RESULTS)/6_final.odb \
		PARASITICS=extracted SPEF=$(ECO_FLOW)/eco_$$corner.spef DESIGN_SDC=$(abspath $(PNR_SDC)) \
		RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl RCX_RULES=$(PNR_PLATFORM)/IHP_rcx_patterns.rules \
		$(ECO_RUN) $(abspath flow/report_stage.tcl) > eco_timing_$$corner.log 2>&1 \
		|| { tail -n 20 eco_timing_$$corner.log; exit 1; }; \
		grep -v -E '^(read |generated-by|\[INFO)' eco_timing_$$corner.log >> eco_timing.rpt; \
	done; grep -E '^(eco,|setup|worst|hold|clk|ring_clk)' eco_timing.rpt

# HAND-OFF VIEWS
# Release 1.1's hand-off, built as release 1.0's is: the patched layout's views, and the
# power-virus SAIF from the patched testbench's workload.
ECO_WORKLOAD = -I $(ECO_SRC)/tb $(ECO_SRC)/tb/bpe_tb.sv +test=workload +period_ns=8.316

.PHONY: views-1.1
views-1.1: $(ECO_STAMPS)/final.done
	$(call handoff_views,$(PNR_VIEWS_ROOT)/1.1,$(ECO_FLOW)/bpe_eco.gds,$(ECO_FLOW)/bpe_eco.def,$(ECO_FLOW)/eco,$(ECO_RESULTS)/6_final.odb,$(ECO_FLOW)/bpe_eco.v,$(ECO_WORKLOAD),$(ECO_CONFIG),build/signoff/views_1.1)
