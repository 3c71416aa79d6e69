# ============================================================================
# equivalence_release.mk: release 1.0 RTL against the 1.1 netlists
# ============================================================================

# Included by the Makefile after equivalence_top.mk, whose names it takes.
RELEASE_BASE      ?= 3276bc0
RELEASE_STAGE     ?= 8_final
RELEASE_WALL_S    ?= 1800
RELEASE_CPUS      ?= 14
RELEASE_THREADS   ?= 1
RELEASE_PIN        = taskset -c $(RELEASE_CPUS)

# the egress gate drives egress_descriptor's flip-flops, which have no hold of their own
RELEASE_BAD_GATE  ?= lanes[0].u_lane.u_buffer.u_egress_gate.u_cell

RELEASE_PARTITION  = $(PARTITION_BUILD)/release_$(RELEASE_STAGE)
RELEASE_TOP        = $(TOP_BUILD)/release_$(RELEASE_STAGE)
RELEASE_BAD        = $(PARTITION_BUILD)/release_bad

# kit cells and register files; the top's partitions are boxes by their pins alone
RELEASE_LIBS = $(shell LEVEL=ilb_port_group FLOW_DIR=flow tclsh tools/eqcheck_libs.tcl)

.PHONY: release-equivalence release-equivalence-partition release-equivalence-top \
        release-equivalence-bad

release-equivalence: release-equivalence-partition release-equivalence-top

# ---------------------------------------------------------------------------
# Reference from the 1.0 RTL
# ---------------------------------------------------------------------------

# $(1) folder, $(2) top, $(3) design description, $(4) boxes, $(5) more files.
# The files are taken from the release commit, so the reference never reads
# the work tree's RTL.
define release_reference
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/rtl
	files="$$(git show $(RELEASE_BASE):$(3) | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') $(5)"; \
	for file in $$files; do \
	    mkdir -p $(1)/rtl/$$(dirname $$file); \
	    git show $(RELEASE_BASE):$$file > $(1)/rtl/$$file || exit 1; \
	done; \
	cd $(1)/rtl && $(RELEASE_PIN) gatesyn ref --top $(2) $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) \
	    $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
	    --findings $(abspath $(1))/inputs/findings.txt -o $(abspath $(1))/inputs/reference.v $$files \
	    2>&1 | tee $(abspath $(1))/reference.log
endef

# ---------------------------------------------------------------------------
# Comparison, clock gates read as load enables
# ---------------------------------------------------------------------------

# $(1) folder, $(2) top, $(3) netlist, $(4) clocks, $(5) more job options,
# $(6) the exit that passes. The synthesis hints of 1.1 are left out: they
# pair the 1.1 RTL with its netlist, and on the 1.0 reference they led the
# partition's search into its budget with no answer.
define release_compare
	test -f $(3) || { echo "missing netlist $(3)"; exit 1; }
	python3 tools/eqcheck_job.py --netlist $(3) --top $(2) --remove-port scan_out \
	    --inputs $(1)/inputs --clocks '$(4)' --constants scan_en=0 --clock-gates as_enables \
	    --without-hints --wall $(RELEASE_WALL_S) --threads $(RELEASE_THREADS) \
	    $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(5) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(RELEASE_PIN) eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status"; test $$status -eq $(6)
endef

# Scan is compared in the functional mode, as in the other checks.
release-equivalence-partition:
	$(call release_reference,$(RELEASE_PARTITION),ilb_port_group,designs/ilb_port_group.json,\
	    fakeregfile_128x64 fakeregfile_64x64,macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v)
	$(call release_compare,$(RELEASE_PARTITION),ilb_port_group,$(PARTITION_BUILD)/$(RELEASE_STAGE).v,clk_core,,0)

# Two clocks, so the control rule is off as in the top's own check. The
# top's gated registers match release 1.0 only once the reset has opened
# their gates, so the comparison starts after both resets, held for rounds of
# both clocks; 8 rounds left the reset pipes short of the units.
RELEASE_TOP_RESET = --reset rst_core_n=0 --reset rst_cfg_n=0 --reset-cycles 32 --settle-on each_clock

release-equivalence-top:
	$(call release_reference,$(RELEASE_TOP),ilb_cluster,design.json,ilb_port_group,)
	$(call release_compare,$(RELEASE_TOP),ilb_cluster,$(TOP_BUILD)/$(RELEASE_STAGE).v,clk_core clk_cfg,\
	    --control-rule off $(RELEASE_TOP_RESET),0)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# One gate of the partition's netlist copy is held open. The run passes only
# when the comparison finds the difference (exit 1); no answer fails.
release-equivalence-bad:
	$(call release_reference,$(RELEASE_BAD),ilb_port_group,designs/ilb_port_group.json,\
	    fakeregfile_128x64 fakeregfile_64x64,macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v)
	$(call release_compare,$(RELEASE_BAD),ilb_port_group,$(PARTITION_BUILD)/$(RELEASE_STAGE).v,clk_core,\
	    --tie-enable '$(RELEASE_BAD_GATE)',1)
