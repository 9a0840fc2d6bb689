# NETLIST SIMULATION
# Poppy runs the kit's own cell models, UDPs included, with specify blocks off. FUNCTIONAL selects
# the SRAM models without timing checks.
NETSIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
NETSIM_NETLIST ?= build/flow/bpe_placed.v
NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
NETSIM_SCAN_OPTIONS ?=
NETSIM_RUN = poppy sim -nospecify +define+FUNCTIONAL --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	--seed $(NETSIM_SEED)

PDK_ROOT ?= /opt/pdk
NETSIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_SRAM = $(NETSIM_KIT)/sg13g2_sram
NETSIM_CELLS = $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
NETSIM_WRAPPERS = $(NETSIM_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(NETSIM_SRAM)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
NETSIM_HIST_CORE = $(NETSIM_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
NETSIM_MACROS = $(NETSIM_WRAPPERS) $(NETSIM_HIST_CORE)
NETSIM_TABLE_CORE = $(NETSIM_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_LIBERTY = $(NETSIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(NETSIM_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(NETSIM_SRAM)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
NETSIM_CHAIN_CLOCKS = clk,clk,clk,clk,clk,clk,clk,ring_clk

# The stuck cell of the BIST run: table of lane 5, address 300, bit 17.
NETSIM_STUCK = --address 300 --bit 17 --value 1
NETSIM_STUCK_MACRO = g_lane[5].u_lane.u_table.u_macro

# Copies the netlist into a fresh folder $(1), so that a flow run during the simulation changes nothing.
define netsim_prepare
	@test -s $(NETSIM_NETLIST) || { echo "netsim: netlist $(NETSIM_NETLIST) is missing"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp $(NETSIM_NETLIST) $(1)/netlist.v
	@echo "$(abspath $(NETSIM_NETLIST))" > $(1)/source.txt
endef

# Runs testbench $(2) as top $(3) in folder $(1) with more files $(4), and passes only on exit 0
# together with the line $(5).
define netsim_simulate
	@start=$$(date +%s); \
	$(NETSIM_RUN) --top $(3) $(2) $(1)/netlist.v $(NETSIM_CELLS) $(4) > $(1)/sim.log 2>&1; status=$$?; \
	grep -E 'ERROR|FAIL|PASS|unknown in|stuck cell|mbist_done|hit_ready rose|reset to hit_ready|^ *[0-9]+  (clk|ring)|chain  clock' $(1)/sim.log | head -n 40; \
	echo "netsim: $(3) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 && grep -qx '$(5)' $(1)/sim.log || { echo "netsim: $(3) failed, see $(1)/sim.log"; exit 1; }
endef

.PHONY: netsim scan-sim xprop-sim bist-sim bist-faults netsim-faults virus-saif
netsim: scan-sim xprop-sim bist-sim

# SCAN
scan-sim:
	$(call netsim_prepare,$(NETSIM_DIR)/scan)
	python3 scripts/scan_chains.py --netlist $(NETSIM_DIR)/scan/netlist.v $(addprefix --liberty ,$(NETSIM_LIBERTY)) \
	  --clocks $(NETSIM_CHAIN_CLOCKS) --report $(NETSIM_DIR)/scan/chains.json --include $(NETSIM_DIR)/scan/chains.svh \
	  $(NETSIM_SCAN_OPTIONS)
	$(call netsim_simulate,$(NETSIM_DIR)/scan,-I $(NETSIM_DIR)/scan tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(NETSIM_MACROS) $(NETSIM_TABLE_CORE),SCAN SHIFT PASS)

# UNKNOWNS AFTER RESET
xprop-sim:
	$(call netsim_prepare,$(NETSIM_DIR)/xprop)
	$(call netsim_simulate,$(NETSIM_DIR)/xprop,tests/netlist/xprop_tb.sv,xprop_tb,$(NETSIM_MACROS) $(NETSIM_TABLE_CORE),XPROP PASS)

# MEMORY BIST
# The second run must see mbist_fail from a copy of the table model with one stuck cell.
bist-sim:
	$(call netsim_prepare,$(NETSIM_DIR)/bist/clean)
	$(call netsim_simulate,$(NETSIM_DIR)/bist/clean,tests/netlist/bist_tb.sv,bist_tb,$(NETSIM_MACROS) $(NETSIM_TABLE_CORE),BIST CLEAN PASS)
	$(call netsim_prepare,$(NETSIM_DIR)/bist/stuck)
	python3 scripts/stuck_bit_model.py --model $(NETSIM_TABLE_CORE) --out $(NETSIM_DIR)/bist/stuck/$(notdir $(NETSIM_TABLE_CORE)) $(NETSIM_STUCK) \
	  --instance '$(NETSIM_STUCK_MACRO)' --core-instance $(NETSIM_CORE_INSTANCE_table) --include $(NETSIM_DIR)/bist/stuck/stuck_cell.svh
	$(call netsim_simulate,$(NETSIM_DIR)/bist/stuck,+define+STUCK_BIT -I $(NETSIM_DIR)/bist/stuck tests/netlist/bist_tb.sv,bist_tb,$(NETSIM_MACROS) $(NETSIM_DIR)/bist/stuck/$(notdir $(NETSIM_TABLE_CORE)),BIST STUCK BIT PASS)

# FAULT ON EVERY MACRO
# One run for each table and histogram macro of NETSIM_LANES lanes, with a stuck cell in that macro
# alone, and each must see mbist_fail. The cells differ in address, bit and value, so that the first
# miscompare moves from run to run. The histogram sees only the lower 256 addresses of the march.
# BIST writes it through port A and reads it through port B, so the cell sticks on port A's writes:
# port B never writes, and a cell stuck there stays unseen.
NETSIM_LANES ?= 8
NETSIM_FAULT_MACROS ?= $(foreach lane,$(shell seq 0 $$(( $(NETSIM_LANES) - 1 ))),table-$(lane) hist-$(lane))
NETSIM_FAULT_RUNS = $(addprefix bist-fault-,$(NETSIM_FAULT_MACROS))
NETSIM_HIST_PORT ?= A

NETSIM_CORE_table = $(NETSIM_TABLE_CORE)
NETSIM_CORE_hist = $(NETSIM_HIST_CORE)
NETSIM_CORE_INSTANCE_table = i_SRAM_1P_behavioral_bm_bist
NETSIM_CORE_INSTANCE_hist = i_SRAM_2P_behavioral_bm_bist
NETSIM_SOUND_MODELS_table = $(NETSIM_WRAPPERS) $(NETSIM_HIST_CORE)
NETSIM_SOUND_MODELS_hist = $(NETSIM_WRAPPERS) $(NETSIM_TABLE_CORE)
netsim_stuck_table = --address $$(( 37 + 61 * $(1) )) --bit $$(( (7 + 9 * $(1)) % 32 )) --value $$(( $(1) % 2 == 0 ))
netsim_stuck_hist = --address $$(( 11 + 31 * $(1) )) --bit $$(( (3 + 5 * $(1)) % 16 )) --value $$(( $(1) % 2 )) \
	--port $(NETSIM_HIST_PORT)

.PHONY: $(NETSIM_FAULT_RUNS)
bist-faults: $(NETSIM_FAULT_RUNS)
	@test -n "$(NETSIM_FAULT_RUNS)" || { echo "netsim: no macro to fault, NETSIM_LANES is '$(NETSIM_LANES)'"; exit 1; }
	@echo "netsim: mbist_fail rose in all $(words $(NETSIM_FAULT_RUNS)) fault runs"

$(NETSIM_FAULT_RUNS): bist-fault-%:
	$(call netsim_prepare,$(NETSIM_DIR)/bist/$*)
	python3 scripts/stuck_bit_model.py --model $(NETSIM_CORE_$(netsim_kind)) \
	  --out $(NETSIM_DIR)/bist/$*/$(notdir $(NETSIM_CORE_$(netsim_kind))) $(call netsim_stuck_$(netsim_kind),$(netsim_lane)) \
	  --instance 'g_lane[$(netsim_lane)].u_lane.u_$(netsim_kind).u_macro' --core-instance $(NETSIM_CORE_INSTANCE_$(netsim_kind)) \
	  --include $(NETSIM_DIR)/bist/$*/stuck_cell.svh
	$(call netsim_simulate,$(NETSIM_DIR)/bist/$*,+define+STUCK_BIT -I $(NETSIM_DIR)/bist/$* tests/netlist/bist_tb.sv,bist_tb,$(NETSIM_SOUND_MODELS_$(netsim_kind)) $(NETSIM_DIR)/bist/$*/$(notdir $(NETSIM_CORE_$(netsim_kind))),BIST STUCK BIT PASS)

netsim_kind = $(firstword $(subst -, ,$*))
netsim_lane = $(lastword $(subst -, ,$*))

# POWER-VIRUS STIMULUS
# The testbench's workload on the netlist, with the activity of every net of the block written
# as SAIF over the virus window: from the first hit to the last result, which ends the run. A first
# run gives the window's start, which the second run's activity begins at.
NETSIM_WORKLOAD = -I tb tb/bpe_tb.sv +test=workload +period_ns=8.316

virus-saif:
	$(call netsim_prepare,$(NETSIM_DIR)/virus)
	$(call netsim_simulate,$(NETSIM_DIR)/virus,$(NETSIM_WORKLOAD),bpe_tb,$(NETSIM_MACROS) $(NETSIM_TABLE_CORE),BENCH PASS)
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" { print $$3 }' $(NETSIM_DIR)/virus/sim.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" { print $$3 }' $(NETSIM_DIR)/virus/sim.log); \
	test -n "$$start" && test -n "$$end" || { echo "netsim: the workload printed no virus window"; exit 1; }; \
	echo "$$start $$end" > $(NETSIM_DIR)/virus/window.txt; echo "netsim: virus window $$start to $$end ns"
	$(NETSIM_RUN) --top bpe_tb $(NETSIM_WORKLOAD) $(NETSIM_DIR)/virus/netlist.v $(NETSIM_CELLS) $(NETSIM_MACROS) \
	  $(NETSIM_TABLE_CORE) --activity $(NETSIM_DIR)/virus/bpe_virus.saif --activity-scope bpe_tb.dut \
	  --activity-from $$(( $$(cut -d' ' -f1 $(NETSIM_DIR)/virus/window.txt) * 1000 )) > $(NETSIM_DIR)/virus/saif.log 2>&1 \
	  && grep -qx 'BENCH PASS' $(NETSIM_DIR)/virus/saif.log || { tail -n 20 $(NETSIM_DIR)/virus/saif.log; exit 1; }
	@read start end < $(NETSIM_DIR)/virus/window.txt; \
	duration=$$(awk '/^\(DURATION/ { gsub(/\)/, "", $$2); print $$2 }' $(NETSIM_DIR)/virus/bpe_virus.saif); \
	test "$$duration" -ge $$(( (end - start - 1) * 1000 )) && test "$$duration" -le $$(( (end - start + 1) * 1000 )) \
	  || { echo "netsim: the SAIF lasts $$duration ps, not the window of $$(( end - start )) ns"; exit 1; }; \
	echo "netsim: bpe_virus.saif covers $$duration ps of the block"

# BAD INPUTS
# Each check runs on a faulty copy of the netlist and must fail there.
NETSIM_FAULTS = $(NETSIM_DIR)/faults
NETSIM_FAULT = python3 scripts/netlist_fault.py --netlist $(NETSIM_FAULTS)/netlist.v $(addprefix --liberty ,$(NETSIM_LIBERTY))
NETSIM_AGAIN = $(MAKE) --no-print-directory -f $(NETSIM_MAKEFILE)

# Runs make with arguments $(1), logging to $(2).log, and fails unless that fails with a line
# that matches $(3), which names the fault.
define netsim_expect_failure
	@if $(NETSIM_AGAIN) $(1) > $(2).log 2>&1; then \
	  cat $(2).log; echo "netsim: '$(1)' passed on a bad input"; exit 1; \
	elif ! grep -qE '$(3)' $(2).log; then \
	  tail -n 20 $(2).log; echo "netsim: '$(1)' failed, but not with '$(3)'"; exit 1; \
	else \
	  grep -E '$(3)' $(2).log | head -n 3; echo "netsim: $(notdir $(2)) failed as it should"; \
	fi
endef

netsim-faults:
	$(call netsim_prepare,$(NETSIM_FAULTS))
	$(NETSIM_FAULT) --out $(NETSIM_FAULTS)/broken_chain.v --break-chain 3
	$(call netsim_expect_failure,scan-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/broken_chain.v NETSIM_DIR=$(NETSIM_FAULTS)/broken_chain,$(NETSIM_FAULTS)/broken_chain,chain 3 is broken)
	$(NETSIM_FAULT) --out $(NETSIM_FAULTS)/other_clock.v --other-clock 1
	$(call netsim_expect_failure,scan-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/other_clock.v NETSIM_DIR=$(NETSIM_FAULTS)/other_clock,$(NETSIM_FAULTS)/other_clock,chain 1 crosses into ring_clk)
	$(NETSIM_FAULT) --out $(NETSIM_FAULTS)/first_stage_last.v --end-on-first-stage 7 --clock ring_clk
	$(call netsim_expect_failure,scan-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/first_stage_last.v NETSIM_DIR=$(NETSIM_FAULTS)/first_stage_last,$(NETSIM_FAULTS)/first_stage_last,chain 7 ends on the synchronizer first stage)
	$(NETSIM_FAULT) --out $(NETSIM_FAULTS)/gate_test_low.v --gate-test-low 5
	$(call netsim_expect_failure,scan-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/gate_test_low.v NETSIM_DIR=$(NETSIM_FAULTS)/gate_test_low,$(NETSIM_FAULTS)/gate_test_low,chain 5: bit [0-9]+ .* came out as)
	$(NETSIM_FAULT) --out $(NETSIM_FAULTS)/scan_enable_high.v --scan-enable-high 2
	$(call netsim_expect_failure,scan-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/scan_enable_high.v NETSIM_DIR=$(NETSIM_FAULTS)/scan_enable_high,$(NETSIM_FAULTS)/scan_enable_high,chain 2. capture: position)
	$(NETSIM_FAULT) --out $(NETSIM_FAULTS)/open_hit_ready.v --float-output hit_ready
	$(call netsim_expect_failure,xprop-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/open_hit_ready.v NETSIM_DIR=$(NETSIM_FAULTS)/open_hit_ready,$(NETSIM_FAULTS)/open_hit_ready,hit_ready is [xz])
	$(call netsim_expect_failure,bist-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/netlist.v NETSIM_STUCK="--address 600 --bit 0 --value 1" NETSIM_DIR=$(NETSIM_FAULTS)/unreachable_cell,$(NETSIM_FAULTS)/unreachable_cell,BIST STUCK BIT FAIL)
	$(call netsim_expect_failure,bist-fault-hist-0 NETSIM_NETLIST=$(NETSIM_FAULTS)/netlist.v NETSIM_HIST_PORT=B NETSIM_DIR=$(NETSIM_FAULTS)/read_port_cell,$(NETSIM_FAULTS)/read_port_cell,BIST STUCK BIT FAIL)
	$(call netsim_expect_failure,bist-sim NETSIM_NETLIST=$(NETSIM_FAULTS)/missing.v NETSIM_DIR=$(NETSIM_FAULTS)/missing,$(NETSIM_FAULTS)/missing,missing.v is missing)
