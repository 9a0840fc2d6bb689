# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder, so each proof runs in
# the real build folder with its inputs one folder below.
SYNTH_DIR ?= build/synth
SYNTH_SOURCES ?= rtl/files.f
SYNTH_PARAMETERS ?= LANES=8
EQUIV_NETLIST ?= build/flow/bpe_placed.v
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_ROOT = $(or $(realpath build),$(error equiv: build/ is missing))/equiv
EQUIV_BUDGET ?= 3600
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
               $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Proves $(1) against the RTL in $(EQUIV_ROOT)/$(2).
define equiv_prove
	test -f $(1) || { echo "equiv: $(1) does not exist"; exit 1; }
	test -d $(SYNTH_DIR)/stages || { echo "equiv: $(SYNTH_DIR)/stages is missing, run make synth"; exit 1; }
	rm -rf $(EQUIV_ROOT)/$(2)
	mkdir -p $(EQUIV_ROOT)/$(2)/in
	gatesyn ref --top bpe $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_ROOT)/$(2)/in/ref.found -o $(EQUIV_ROOT)/$(2)/in/ref.v -f $(SYNTH_SOURCES) \
	  > $(EQUIV_ROOT)/$(2)/ref.log 2>&1 || { tail -n 20 $(EQUIV_ROOT)/$(2)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_ROOT)/$(2)/in/stages
	python3 tools/eqcheck_job.py --folder $(EQUIV_ROOT)/$(2) --top bpe --netlist $(1) --reference in/ref.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk --clock ring_clk --constant scan_en=0 \
	  --remove-port scan_out --hints in/stages --budget $(EQUIV_BUDGET) --threads 4
	cd $(EQUIV_ROOT)/$(2) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -n 15 $(EQUIV_ROOT)/$(2)/eqcheck.out; \
	  test $$status -eq 0 || { echo "equiv: $(1) is not proved equal to the RTL (exit $$status)"; exit 1; }
endef

.PHONY: equiv equiv-synth
equiv:
	$(call equiv_prove,$(EQUIV_NETLIST),$(EQUIV_NAME))

equiv-synth: $(SYNTH_DIR)/bpe.v
	$(call equiv_prove,$(SYNTH_DIR)/bpe.v,synth)
