# Place and route with laypnr on OpenROAD-flow-scripts, from the synthesized netlist to the routed
# DEF and GDS. Each target redoes its stage when the content of its inputs changes: a sum of the
# inputs is kept in build/flow/stamps and rewritten only when it differs, so file dates alone redo
# nothing.

PNR_EXE ?= /usr/local/bin/laypnr
PNR_VIEWER ?= openroad
# The pictures of the routed block need the klayout module, and name the run that made them.
PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
RUN ?= local
PNR_CORES ?= 8
PNR_NETLIST ?= build/synth/bpe.v
PNR_SDC ?= constraints/func.sdc
PNR_BUILD ?= build/flow
PNR_CONFIG ?= flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
PNR_LEFS = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(PNR_SRAMS),$(PNR_SRAM)/lef/$(sram).lef)
PNR_SLOW_LIBS = $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PNR_SRAMS),$(PNR_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
PNR_FAST_LIBS = $(PNR_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(PNR_SRAMS),$(PNR_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)

PNR_WORK := $(abspath $(PNR_BUILD))
PNR_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/bpe/base
PNR_STAMPS := $(PNR_WORK)/stamps
PNR_TIMES := $(PNR_WORK)/times.txt
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_CORES)

# The flow is told that synthesis is done: its results folder holds the netlist and SDC. Its do-
# targets copy results that other do- targets write, so it runs with -j1 even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC))

# CTS_ARGS replaces the flow's own tree options, so they are repeated from flow/config.mk, with the
# bound on skew that the tree builder needs.
PNR_TREE = 'CTS_ARGS=-sink_clustering_size $$(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $$(CTS_BUF_DISTANCE) -max_skew $$(TREE_MAX_SKEW)'

# Runs a command and appends its wall time to the record of the stages.
timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_TIMES)

FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(sort flow/config.mk $(PNR_CONFIG)) flow/floorplan.py flow/tracks.tcl \
	flow/scan_clock.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/taps.tcl \
	tools/pnr.mk
PLACE_INPUTS = $(PNR_STAMPS)/floorplan.sum flow/scan_stitch.tcl flow/write_placed.tcl \
	flow/report_timing.tcl flow/check_placed.tcl
PICTURE_INPUTS = $(PNR_STAMPS)/place.sum flow/picture.tcl
CTS_INPUTS = $(PNR_STAMPS)/place.sum flow/port_buffers.tcl flow/cts_repair.tcl flow/report_stage.tcl flow/timing.mk
ROUTE_INPUTS = $(PNR_STAMPS)/cts.sum flow/global_route.tcl flow/report_stage.tcl flow/timing.mk
ECO_INPUTS = $(PNR_STAMPS)/route.sum flow/eco.tcl flow/eco.mk flow/global_route.tcl flow/report_stage.tcl flow/timing.mk
FINAL_INPUTS = $(PNR_STAMPS)/eco.sum flow/picture_units.py

define content_sum
	@mkdir -p $(PNR_STAMPS)
	@for file in $(1); do test -f $$file || { echo "pnr: missing input $$file"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE floorplan place picture cts route eco final
FORCE:

floorplan: $(PNR_STAMPS)/floorplan.done
place: $(PNR_STAMPS)/place.done
picture: $(PNR_STAMPS)/picture.done
cts: $(PNR_STAMPS)/cts.done
route: $(PNR_STAMPS)/route.done
eco: $(PNR_STAMPS)/eco.done
final: $(PNR_STAMPS)/final.done

# The netlist is a prerequisite too, so that a build from scratch runs synthesis first.
$(PNR_STAMPS)/floorplan.sum: $(PNR_NETLIST) FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS))
$(PNR_STAMPS)/place.sum: $(PNR_STAMPS)/floorplan.done FORCE
	$(call content_sum,$(PLACE_INPUTS))
$(PNR_STAMPS)/picture.sum: $(PNR_STAMPS)/place.done FORCE
	$(call content_sum,$(PICTURE_INPUTS))
$(PNR_STAMPS)/cts.sum: $(PNR_STAMPS)/place.done FORCE
	$(call content_sum,$(CTS_INPUTS))
$(PNR_STAMPS)/route.sum: $(PNR_STAMPS)/cts.done FORCE
	$(call content_sum,$(ROUTE_INPUTS))
$(PNR_STAMPS)/eco.sum: $(PNR_STAMPS)/route.done FORCE
	$(call content_sum,$(ECO_INPUTS))
$(PNR_STAMPS)/final.sum: $(PNR_STAMPS)/eco.done FORCE
	$(call content_sum,$(FINAL_INPUTS))

# FLOORPLAN
$(PNR_STAMPS)/floorplan.done: $(PNR_STAMPS)/floorplan.sum
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects $(PNR_TIMES)
	mkdir -p $(PNR_RESULTS) $(PNR_WORK)/geometry
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) --lef $(PNR_LEFS) \
		--tcl $(PNR_WORK)/geometry/bpe.tcl --config $(PNR_CONFIG) \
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

# STAGE TIMING
# The func constraints at the slow and the fast corner, one session each as in sign-off:
# $(1) is the stage, $(2) its database and $(3) placement or extracted parasitics.
stage_timing = cd $(PNR_WORK) && rm -f $(1)_timing.rpt && for corner in slow fast; do \
	if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; scale=$(SLOW_CAPACITANCE_SCALE); else libs="$(PNR_FAST_LIBS)"; scale=$(FAST_CAPACITANCE_SCALE); fi; \
	STAGE=$(1) CORNER=$$corner CORNER_LIBS="$$libs" CAPACITANCE_SCALE=$$scale STAGE_DB=$(2) \
	PARASITICS=$(3) SPEF=$(PNR_WORK)/$(1)_$$corner.spef DESIGN_SDC=$(abspath $(PNR_SDC)) \
	RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl RCX_RULES=$(PNR_PLATFORM)/IHP_rcx_patterns.rules \
	$(PNR_RUN) $(abspath flow/report_stage.tcl) > $(1)_timing_$$corner.log 2>&1 \
	|| { tail -n 20 $(1)_timing_$$corner.log; exit 1; }; \
	grep -v -E '^(read |generated-by|\[INFO)' $(1)_timing_$$corner.log >> $(1)_timing.rpt; \
	done; grep -E '^($(1),|setup|worst|hold|clk|ring_clk)' $(1)_timing.rpt

# Global routing that ends over the adjusted capacity of some gcell edge only warns (GRT-9010),
# so the total of the final congestion report and the later incremental routes are checked.
check_overflow = awk '/GRT-0096/ { table = 1 } table && $$1 == "Total" { total = $$NF; table = 0 } \
	/GRT-9010/ { late++ } END { if (total == "") { print "pnr: no congestion report in " FILENAME; exit 1 } \
	if (total != 0 || late) { print "pnr: global routing overflow, " total " in the report, " late + 0 " later"; exit 1 } }' $(1)

# The router's own report of the violations left is written, empty when there are none.
check_drc = test -f $(1) || { echo "pnr: no report $(1)"; exit 1; }; \
	test ! -s $(1) || { echo "pnr: detailed routing left violations, see $(1)"; exit 1; }

# CLOCK TREE
$(PNR_STAMPS)/cts.done: $(PNR_STAMPS)/cts.sum
	rm -f $(PNR_RESULTS)/4_* $(PNR_WORK)/cts_timing*
	sed -i '/^cts\|^route\|^global_route\|^detailed_route\|^fill\|^final\|^gds\|^picture_routed/d' $(PNR_TIMES)
	$(call timed,cts,$(ORFS) $(PNR_TREE) do-cts)
	@grep -E 'CTS-09(01|11|12)|Inserted .* hold buffers|RSZ-0046' $(PNR_WORK)/logs/ihp-sg13g2/bpe/base/4_1_cts.log
	$(call timed,cts_timing,$(call stage_timing,cts,$(PNR_RESULTS)/4_cts.odb,placement))
	touch $@

# ROUTE
# Detailed routing starts only once global routing is free of overflow.
$(PNR_STAMPS)/route.done: $(PNR_STAMPS)/route.sum
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/route.guide $(PNR_WORK)/route_timing*
	rm -f $(PNR_WORK)/reports/ihp-sg13g2/bpe/base/5_route_drc.rpt*
	sed -i '/^global_route\|^detailed_route\|^fill\|^route_timing\|^final\|^gds\|^picture_routed/d' $(PNR_TIMES)
	$(call timed,global_route,$(ORFS) do-5_1_grt)
	@grep -E '^Total +[0-9]|GRT-9011|RSZ-00(32|38)' $(PNR_WORK)/logs/ihp-sg13g2/bpe/base/5_1_grt.log
	@$(call check_overflow,$(PNR_WORK)/logs/ihp-sg13g2/bpe/base/5_1_grt.log)
	$(call timed,detailed_route,$(ORFS) do-5_2_route)
	@grep -E 'DRT-0199|GRT-0015|ANT-0002' $(PNR_WORK)/logs/ihp-sg13g2/bpe/base/5_2_route.log | tail -n 4
	@$(call check_drc,$(PNR_WORK)/reports/ihp-sg13g2/bpe/base/5_route_drc.rpt)
	$(call timed,fill,$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call timed,route_timing,$(call stage_timing,route,$(PNR_RESULTS)/5_route.odb,extracted))
	touch $@

# ECO
# Post-route repair of slew, capacitance, fanout, setup and hold on the routed and filled database,
# with incremental detailed routing. It reads the route stage's extraction of both corners and
# writes the database that the final stage finishes, so every later fix goes through here.
PNR_ECO_REPORTS = $(PNR_WORK)/reports/ihp-sg13g2/bpe/base

$(PNR_STAMPS)/eco.done: $(PNR_STAMPS)/eco.sum
	rm -f $(PNR_RESULTS)/5_route.odb $(PNR_WORK)/eco_timing* $(PNR_ECO_REPORTS)/eco_*
	sed -i '/^eco\|^final\|^gds\|^picture_routed/d' $(PNR_TIMES)
	$(call timed,eco,cd $(PNR_WORK) && SLOW_LIBS="$(PNR_SLOW_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)" \
		ROUTED_DB=$(PNR_RESULTS)/5_3_fillcell.odb RC_SCRIPT=$(PNR_PLATFORM)/setRC.tcl \
		SLOW_SPEF=$(PNR_WORK)/route_slow.spef FAST_SPEF=$(PNR_WORK)/route_fast.spef \
		DESIGN_SDC=$(abspath $(PNR_SDC)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
		FILL_CELLS="$(ECO_FILL_CELLS)" \
		ECO_CONGESTION=$(PNR_ECO_REPORTS)/eco_congestion.rpt ECO_DRC=$(PNR_ECO_REPORTS)/eco_drc.rpt \
		ECO_ANTENNAS=$(PNR_ECO_REPORTS)/eco_antennas.rpt ECO_DB=$(PNR_RESULTS)/5_route.odb \
		$(PNR_RUN) $(abspath flow/eco.tcl) > $(PNR_WORK)/eco.log 2>&1 || { tail -n 20 $(PNR_WORK)/eco.log; exit 1; })
	@grep -E '^before|^cells:|RSZ-00(32|33|46|94|98)|Inserted|Resized' $(PNR_WORK)/eco.log
	@! grep -E 'GRT-9010' $(PNR_WORK)/eco.log || { echo "pnr: the ECO's global routing overflowed"; exit 1; }
	@$(call check_drc,$(PNR_ECO_REPORTS)/eco_drc.rpt)
	@grep -q 'Found 0 net violations' $(PNR_WORK)/eco.log || { echo "pnr: antenna violations after the ECO"; exit 1; }
	$(call timed,eco_timing,$(call stage_timing,eco,$(PNR_RESULTS)/5_route.odb,extracted))
	touch $@

# FINAL
# The flow writes the final database and DEF before it extracts, and KLayout merges the GDS
# of the cells and SRAMs into it.
$(PNR_STAMPS)/final.done: $(PNR_STAMPS)/final.sum
	rm -f $(PNR_RESULTS)/6_* $(PNR_WORK)/bpe_final.*
	sed -i '/^final\|^gds\|^picture_routed/d' $(PNR_TIMES)
	$(call timed,final,$(ORFS) do-finish)
	$(call timed,gds,$(ORFS) do-gds)
	cp $(PNR_RESULTS)/6_final.def $(PNR_WORK)/bpe_final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_WORK)/bpe_final.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_WORK)/bpe_final.v
	$(call timed,picture_routed,cd $(PNR_WORK) && QT_QPA_PLATFORM=offscreen \
		$(PNR_PYTHON) $(abspath flow/picture_units.py) --def $(PNR_WORK)/bpe_final.def --lef $(PNR_LEFS) \
		--run $(RUN) --commit $$(git -C $(CURDIR) rev-parse --short HEAD) \
		--units $(PNR_WORK)/bpe_units.png --grid $(PNR_WORK)/bpe_grid.png > $(PNR_WORK)/picture_routed.log 2>&1 \
		|| { tail -n 20 $(PNR_WORK)/picture_routed.log; exit 1; })
	test -s $(PNR_WORK)/bpe_units.png && test -s $(PNR_WORK)/bpe_grid.png
	cat $(PNR_TIMES)
	touch $@

# HAND-OFF VIEWS
# The routed layout's GDS and DEF, its netlist written again from the DEF with the antenna diodes
# that the SPEF names, its LEF abstract and a Liberty view for the slow and the fast corner, the
# SPEF of the last stage's extraction, and constraints for each mode and corner with the port
# delays resolved to numbers. Then the power-virus SAIF, the IR maps with the tap currents, and the
# scan, BIST and four-state simulations on the final netlist. Last, every view is read back. Each
# release has a target of its own, views-RELEASE, which writes to build/views/RELEASE.
PNR_VIEWS_ROOT ?= build/views
PNR_MODES = func mbist shift
PNR_OPEN = $(PNR_VIEWER) -no_splash -no_init -threads $(PNR_CORES) -exit

# $(1) views folder, $(2) final GDS, $(3) final DEF, $(4) SPEF path before _slow.spef or _fast.spef,
# $(5) final database, $(6) final netlist, $(7) workload of the testbench, $(8) sign-off
# configuration, $(9) its output folder for the IR run, $(10) more options of the scan check,
# $(11) the name prefix of spare cells, $(12) more netlist simulations and their settings
define handoff_views
	rm -rf $(1)
	mkdir -p $(1)/simulation
	cp $(2) $(1)/bpe_final.gds
	cp $(3) $(1)/bpe_final.def
	cp $(4)_slow.spef $(1)/bpe_slow.spef
	cp $(4)_fast.spef $(1)/bpe_fast.spef
	LEFS="$(PNR_LEFS)" FINAL_DEF=$(abspath $(1))/bpe_final.def VIEW_DIR=$(abspath $(1)) \
		$(PNR_OPEN) $(abspath flow/write_handoff_netlist.tcl) > $(1)/netlist.log 2>&1 \
		|| { tail -n 20 $(1)/netlist.log; exit 1; }
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; else libs="$(PNR_FAST_LIBS)"; fi; \
		CORNER=$$corner CORNER_LIBS="$$libs" FINAL_DB=$(5) \
		SPEF=$(4)_$$corner.spef DESIGN_SDC=$(abspath $(PNR_SDC)) VIEW_DIR=$(abspath $(1)) \
		$(PNR_RUN) $(abspath flow/write_views.tcl) > $(1)/views_$$corner.log 2>&1 \
		|| { tail -n 20 $(1)/views_$$corner.log; exit 1; }; \
		for mode in $(PNR_MODES); do \
			CORNER=$$corner CORNER_LIBS="$$libs" LEFS="$(PNR_LEFS)" FINAL_DEF=$(abspath $(1))/bpe_final.def \
			SPEF=$(abspath $(1))/bpe_$$corner.spef DESIGN_SDC=$(abspath constraints/$$mode.sdc) \
			VIEW_DIR=$(abspath $(1)) $(PNR_OPEN) $(abspath flow/write_handoff_sdc.tcl) \
			> $(1)/sdc_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(1)/sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	test -s $(1)/bpe.lef && test -s $(1)/bpe_slow.lib && test -s $(1)/bpe_fast.lib
	$(MAKE) --no-print-directory virus-saif netsim $(12) NETSIM_NETLIST=$(6) NETSIM_DIR=$(1)/netsim \
		NETSIM_WORKLOAD="$(7)" NETSIM_SCAN_OPTIONS="$(10)"
	cp $(1)/netsim/virus/bpe_virus.saif $(1)/netsim/virus/window.txt $(1)/
	for run in scan xprop virus $$(cd $(1)/netsim && ls -d bist/*/); do \
		run=$${run%/}; cp $(1)/netsim/$$run/sim.log $(1)/simulation/$$(echo $$run | tr / _).log; \
	done
	cp $(1)/netsim/scan/chains.json $(1)/simulation/
	rm -rf $(1)/netsim
	signoff run $(8) --only ir --out $(9)
	python3 scripts/ir_map.py --out $(9) --pictures $(1) --tap-currents $(1)/bpe_taps.csv
	mkdir -p $(1)/read_views
	CORNER_LIBS="$(PNR_SLOW_LIBS)" FINAL_DB=$(abspath $(5)) DESIGN_SDC=$(abspath $(PNR_SDC)) \
		FACTS=$(abspath $(1))/read_views/database.facts $(PNR_RUN) $(abspath flow/dump_database.tcl) \
		> $(1)/read_views/database.log 2>&1 || { tail -n 20 $(1)/read_views/database.log; exit 1; }
	python3 scripts/unloaded_pins.py --netlist $(1)/bpe_final.v --lef $(PNR_LEFS) $(if $(11),--spare-prefix $(11)) \
		--list $(1)/unloaded_pins.txt > $(1)/unloaded_pins.log 2>&1 || { cat $(1)/unloaded_pins.log; exit 1; }
	VIEW_DIR=$(abspath $(1)) KIT_LEFS="$(PNR_LEFS)" SLOW_LIBS="$(PNR_SLOW_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)" \
		SPARE_PREFIX="$(11)" LOG_DIR=$(abspath $(1))/read_views READ_REPORT=$(abspath $(1))/read_views.txt \
		FACTS=$(abspath $(1))/read_views/database.facts UNLOADED_LIST=$(abspath $(1))/unloaded_pins.txt \
		READ_THREADS=$(PNR_CORES) $(PNR_OPEN) $(abspath flow/read_views.tcl)
	ls $(1)
endef

.PHONY: views-1.0
views-1.0: $(PNR_STAMPS)/final.done
	$(call handoff_views,$(PNR_VIEWS_ROOT)/1.0,$(PNR_WORK)/bpe_final.gds,$(PNR_WORK)/bpe_final.def,$(PNR_WORK)/eco,$(PNR_RESULTS)/6_final.odb,$(PNR_WORK)/bpe_final.v,$(NETSIM_WORKLOAD),$(SIGNOFF_CONFIG),build/signoff/views_1.0)
