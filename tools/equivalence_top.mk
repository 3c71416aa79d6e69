# ============================================================================
# equivalence_top.mk: cluster top netlist against its RTL
# ============================================================================

# Included by the Makefile after ilb_cluster.mk, whose names it takes. As at
# the partition, eqcheck runs in the real folder with its inputs one below.
TOP_EQ_DIR      ?= $(TOP_BUILD)/eqcheck
TOP_EQ_INPUTS    = $(TOP_EQ_DIR)/inputs
TOP_EQ_NETLIST  ?= $(TOP_BUILD)/8_final.v
TOP_EQ_STAGES   ?= $(TOP_BUILD)/synth_stages
TOP_EQ_BOXES    ?= ilb_port_group
TOP_EQ_CLOCKS   ?= clk_core clk_cfg
TOP_EQ_WALL_S   ?= 1800
TOP_EQ_THREADS  ?= $(THREADS)

# kit cells, the partition's slow view and the register files
TOP_EQ_LIBS = $(shell LEVEL=$(TOP_LEVEL) FLOW_DIR=flow PARTITION_VIEWS=$(PARTITION_VIEWS) tclsh tools/eqcheck_libs.tcl)

.PHONY: top-equivalence

# the final stage writes the netlist beside its database
$(TOP_BUILD)/8_final.v: $(TOP_BUILD)/8_final.odb ;

# The partitions are compared at their pins through the views that synthesis
# read. Scan is compared in the functional mode, as at the partition. The top
# has two clocks, so the control rule is off: glitches on clocks and clears,
# and the crossings between clk_core and clk_cfg, go unchecked here.
top-equivalence: $(TOP_EQ_NETLIST)
	rm -rf $(TOP_EQ_DIR)
	mkdir -p $(TOP_EQ_INPUTS)
	$(TOP_PIN) gatesyn ref --top $(TOP_LEVEL) $(foreach lib,$(TOP_EQ_LIBS),--lib $(lib)) \
	    $(foreach box,$(TOP_EQ_BOXES),--blackbox $(box)) \
	    --remove-port scan_out --findings $(TOP_EQ_INPUTS)/findings.txt \
	    -o $(TOP_EQ_INPUTS)/reference.v $(TOP_RTL_SOURCES) \
	    2>&1 | tee $(TOP_EQ_DIR)/reference.log
	cp -r $(TOP_EQ_STAGES) $(TOP_EQ_INPUTS)/stages
	python3 tools/eqcheck_job.py --netlist $(TOP_EQ_NETLIST) --top $(TOP_LEVEL) --remove-port scan_out \
	    --inputs $(TOP_EQ_INPUTS) --clocks '$(TOP_EQ_CLOCKS)' \
	    --constants scan_en=0 --control-rule off --wall $(TOP_EQ_WALL_S) --threads $(TOP_EQ_THREADS) \
	    $(foreach lib,$(TOP_EQ_LIBS),--lib $(lib)) > $(TOP_EQ_DIR)/job.yaml
	cd $$(realpath $(TOP_EQ_DIR)) && $(TOP_PIN) eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status"; test $$status -eq 0
