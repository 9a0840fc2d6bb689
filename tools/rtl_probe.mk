# RTL PROBE OF THE READ-BACK LATCH
# Poppy runs the core_reset run of a patched copy with tests/rtl/answer_capture.sv bound into the
# ring end, which reports every read answer whose rsp_data changed between the ring edge that
# sees the synchronized acknowledge and the edge that latches it (R42). The bench cannot see
# rsp_data, so this stands apart from the runs that sign-off makes. It fails on releases 1.0 to 1.3,
# where R42 is open, and passes on release 1.4 (answer-capture-1.4).
PROBE_SRC ?= $(METAL_SRC)
PROBE_DIR ?= build/probe
PROBE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROBE_SRC)/design.json'))['files']))")

.PHONY: answer-capture
answer-capture: metal-src
	rm -rf $(PROBE_DIR)
	mkdir -p $(PROBE_DIR)
	poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 -I$(PROBE_SRC)/tb -I$(PROBE_SRC)/rtl \
		$(PROBE_SRC)/tb/models/*.sv $(NETSIM_CELLS) $(PROBE_RTL) $(PROBE_SRC)/tb/bpe_tb.sv tests/rtl/answer_capture.sv \
		--top bpe_tb +test=core_reset +period_ns=8.316 > $(PROBE_DIR)/answer_capture.log 2>&1 \
		|| { tail -n 20 $(PROBE_DIR)/answer_capture.log; exit 1; }
	grep -E '^(CAPTURE-|BENCH)' $(PROBE_DIR)/answer_capture.log | tail -n 8
	grep -q '^BENCH PASS' $(PROBE_DIR)/answer_capture.log || { echo "probe: the core_reset run did not pass"; exit 1; }
	grep -qE '^CAPTURE-SUMMARY [1-9][0-9]* read answers latched, 0 with' $(PROBE_DIR)/answer_capture.log \
		|| { echo "probe: rsp_data changed inside the read-back latch's window, or no answer was latched"; exit 1; }

# The same probe on a copy of release 1.3 with the candidate fix of R42, which must pass.
PROBE_CANDIDATE_SRC = $(PROBE_DIR)_candidate/src

.PHONY: answer-capture-candidate
answer-capture-candidate: metal-src
	rm -rf $(PROBE_DIR)_candidate
	mkdir -p $(PROBE_DIR)_candidate
	cp -r $(METAL_SRC) $(PROBE_CANDIDATE_SRC)
	patch -d $(PROBE_CANDIDATE_SRC) -p1 --quiet --no-backup-if-mismatch < tests/rtl/r42_candidate.patch
	sed -i 's|"$(METAL_SRC)/|"$(PROBE_CANDIDATE_SRC)/|g' $(PROBE_CANDIDATE_SRC)/design.json
	$(MAKE) --no-print-directory answer-capture PROBE_SRC=$(PROBE_CANDIDATE_SRC) PROBE_DIR=$(PROBE_DIR)_candidate/probe

# SHORT CORE RESET AT EIGHT LANES
# The derivative's release 1.1 runs short_reset in its own bench. At eight lanes the run is
# tests/rtl/short_reset.patch on a copy of release 1.4's sources, run by the simulator alone,
# since release 1.4's bench and run list stay as released.
SHORT_RESET_DIR = build/probe_short_reset
SHORT_RESET_SRC = $(SHORT_RESET_DIR)/src

.PHONY: short-reset
short-reset: readback-src
	rm -rf $(SHORT_RESET_DIR)
	mkdir -p $(SHORT_RESET_DIR)
	cp -r $(READBACK_SRC) $(SHORT_RESET_SRC)
	patch -d $(SHORT_RESET_SRC) -p1 --quiet --no-backup-if-mismatch < tests/rtl/short_reset.patch
	sed -i 's|"$(READBACK_SRC)/|"$(SHORT_RESET_SRC)/|g' $(SHORT_RESET_SRC)/design.json
	poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 -I$(SHORT_RESET_SRC)/tb -I$(SHORT_RESET_SRC)/rtl \
		$(SHORT_RESET_SRC)/tb/models/*.sv $(NETSIM_CELLS) \
		$$(python3 -c "import json; print(' '.join(json.load(open('$(SHORT_RESET_SRC)/design.json'))['files']))") \
		$(SHORT_RESET_SRC)/tb/bpe_tb.sv --top bpe_tb +test=short_reset +period_ns=8.316 \
		> $(SHORT_RESET_DIR)/short_reset.log 2>&1 || { tail -n 20 $(SHORT_RESET_DIR)/short_reset.log; exit 1; }
	grep -E '^(bpe_tb|BENCH)' $(SHORT_RESET_DIR)/short_reset.log | tail -n 4
	grep -q '^BENCH PASS' $(SHORT_RESET_DIR)/short_reset.log || { echo "short_reset: the run did not pass"; exit 1; }
