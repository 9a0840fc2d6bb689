# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SOURCES ?= rtl/files.f
SYNTH_SDC ?= constraints/func.sdc
SYNTH_PARAMETERS ?= LANES=8
SYNTH_RTL := $(shell sed -e 's|//.*||' -e '/^[[:space:]]*+/d' $(SYNTH_SOURCES) 2>/dev/null)

.PHONY: synth
synth: $(SYNTH_DIR)/bpe.v

# The stamp changes only with the content of the inputs, so a fresh checkout redoes nothing.
SYNTH_STAMP = $(shell python3 scripts/stamp.py $(SYNTH_DIR).sum tools/synth.tcl tools/synth.mk \
	$(SYNTH_SOURCES) $(SYNTH_RTL) $(SYNTH_SDC))

$(SYNTH_DIR)/bpe.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) $(SYNTH_SDC) $(SYNTH_PARAMETERS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[(FLOW-040|PROOF-001)\])' $(SYNTH_DIR)/synth.log | cut -c1-200
	cat $(SYNTH_DIR)/summary.txt
