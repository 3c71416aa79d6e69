# ============================================================================
# equivalence.mk: routed netlist against the RTL
# ============================================================================

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder of the build, with its inputs one folder below.
EQ_DIR     = $(BUILD)/eqcheck
EQ_INPUTS  = $(EQ_DIR)/inputs
EQ_NETLIST = $(BUILD)/8_final.v
EQ_CLOCKS  = clk_core
EQ_WALL_S  = 1800

EQ_LIBS = $(shell LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) FLOW_DIR=flow tclsh tools/eqcheck_libs.tcl)

.PHONY: equivalence

# Scan is compared in the functional mode: scan_en is held at 0 and the scan
# outputs, tied low in the RTL, are taken off both designs. Only exit 0 passes.
equivalence: $(BUILD)/8_final.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_INPUTS)
	gatesyn ref --top $(LEVEL) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,--blackbox $(macro)) \
	    --remove-port scan_out --findings $(EQ_INPUTS)/findings.txt \
	    -o $(EQ_INPUTS)/reference.v \
	    $(RTL_SOURCES) macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v \
	    2>&1 | tee $(EQ_DIR)/reference.log
	cp -r $(BUILD)/synth_stages $(EQ_INPUTS)/stages
	python3 tools/eqcheck_job.py --netlist $(EQ_NETLIST) --top $(LEVEL) --remove-port scan_out \
	    --inputs $(EQ_INPUTS) --clocks '$(EQ_CLOCKS)' --constants scan_en=0 \
	    --wall $(EQ_WALL_S) --threads $(THREADS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status"; test $$status -eq 0
