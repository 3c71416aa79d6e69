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
RELEASE_TOP_RESET = --reset rst_core_n=0 --reset rst_cfg_n=0 --reset-cycles 32 --settle-on each_clock \
                    $(if $(RELEASE_TOP_UNSET),--unset-registers $(RELEASE_TOP_UNSET))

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

# ---------------------------------------------------------------------------
# Top units, one at a time
# ---------------------------------------------------------------------------

# The top's comparison is undecided, so each gated unit of the top is
# compared on its own. The candidate is the unit synthesized alone from the
# 1.1 RTL, the reference the 1.0 RTL of the same unit.
RELEASE_UNITS        ?= ilb_scheduler ilb_selector ilb_regs ilb_cfg_port
RELEASE_UNIT_BUILD    = $(TOP_BUILD)/release_units
RELEASE_UNIT_WALL_S  ?= 1200
RELEASE_UNIT_PERIOD  ?= 833
RELEASE_UNIT_RESET    = --reset-cycles 32 --settle-on each_clock
RELEASE_UNIT_PIN      = $(RELEASE_PIN) nice -n 10

# files by unit, the same names in both releases
release_unit_files_ilb_scheduler = rtl/ilb_clock_gate.v rtl/ilb_scheduler_count.v rtl/ilb_scheduler_pick.v \
                                   rtl/ilb_scheduler_queue.v rtl/ilb_scheduler.v
release_unit_files_ilb_selector  = rtl/ilb_clock_gate.v rtl/ilb_selector.v
release_unit_files_ilb_regs      = rtl/ilb_clock_gate.v rtl/ilb_regs.v
release_unit_files_ilb_cfg_port  = rtl/ilb_sync.v rtl/ilb_clock_gate.v rtl/ilb_cfg_port.v

# clocks and resets by unit
release_unit_clocks_ilb_cfg_port = clk_core clk_cfg
release_unit_resets_ilb_cfg_port = cfg_reset_n core_reset_n handshake_reset_n
release_unit_clocks = $(or $(release_unit_clocks_$(1)),clk)
release_unit_resets = $(or $(release_unit_resets_$(1)),reset_n)
release_unit_rule   = $(if $(word 2,$(call release_unit_clocks,$(1))),--control-rule off)

# the register port's held gate; its flip-flops keep their value while it is shut
RELEASE_UNIT_BAD       ?= ilb_cfg_port
RELEASE_UNIT_BAD_GATE  ?= u_held_gate.u_cell
RELEASE_UNIT_OPEN_GATES = u_held_gate.u_cell u_command_gate.u_cell

RELEASE_UNIT_TARGETS = $(addprefix release-unit-,$(RELEASE_UNITS))

.PHONY: release-equivalence-units release-equivalence-units-bad release-equivalence-units-open \
        $(RELEASE_UNIT_TARGETS)

release-equivalence-units: $(RELEASE_UNIT_TARGETS)

# $(1) unit. The unit is built with the level's cell rules, one period for
# every clock and no SDC, since its ports have no budgets of their own.
define release_unit_synth
	rm -rf $(RELEASE_UNIT_BUILD)/$(1)/synth
	mkdir -p $(RELEASE_UNIT_BUILD)/$(1)/synth
	$(RELEASE_UNIT_PIN) gatesyn --top $(1) $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) \
	    --dont-use 'DFFHQx4_ASAP7_75t_*' --dont-use 'SDF*' --dont-use 'ICG*' \
	    --tie-cells TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H --same-polarity --registers keep \
	    --period $(RELEASE_UNIT_PERIOD) --threads 1 --stages $(RELEASE_UNIT_BUILD)/$(1)/synth/stages \
	    -o $(RELEASE_UNIT_BUILD)/$(1)/synth/netlist.v $(release_unit_files_$(1)) \
	    2>&1 | tee $(RELEASE_UNIT_BUILD)/$(1)/synth/synth.log
endef

# $(1) folder, $(2) unit. The 1.0 unit has no scan_en, and the check refuses
# a port that only one design has, so the reference is the 1.0 unit inside a
# wrapper that adds scan_en and reads nothing of it. The files are taken from
# the release commit.
define release_unit_reference
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/rtl/rtl
	for file in $(release_unit_files_$(2)); do \
	    git show $(RELEASE_BASE):$$file > $(1)/rtl/$$file || exit 1; \
	done
	cd $(1)/rtl && $(RELEASE_UNIT_PIN) gatesyn ports --top $(2) -o ../ports.json $(release_unit_files_$(2))
	python3 tools/release_wrapper.py --ports $(1)/ports.json --unit $(2) --wrapper $(2)_release \
	    --add-input scan_en > $(1)/rtl/wrapper.v
	cd $(1)/rtl && $(RELEASE_UNIT_PIN) gatesyn ref --top $(2)_release $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) \
	    --findings $(abspath $(1))/inputs/findings.txt -o $(abspath $(1))/inputs/reference.v \
	    $(release_unit_files_$(2)) wrapper.v 2>&1 | tee $(abspath $(1))/reference.log
endef

# $(1) folder, $(2) unit, $(3) more job options, $(4) the exit that passes.
# All resets of a unit are named, held at once, as in the top's comparison.
define release_unit_compare
	python3 tools/eqcheck_job.py --netlist $(RELEASE_UNIT_BUILD)/$(2)/synth/netlist.v --top $(2) \
	    --golden-top $(2)_release --inputs $(1)/inputs --clocks '$(call release_unit_clocks,$(2))' \
	    --constants scan_en=0 --clock-gates as_enables --without-hints $(call release_unit_rule,$(2)) \
	    $(foreach reset,$(call release_unit_resets,$(2)),--reset $(reset)=0) $(RELEASE_UNIT_RESET) \
	    --wall $(RELEASE_UNIT_WALL_S) --threads 1 $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(3) > $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$SECONDS; $(RELEASE_UNIT_PIN) eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status after $$((SECONDS - start)) s"; test $$status -eq $(4)
endef

# $(1) unit. The unit's netlist against its own 1.1 RTL, with the hints of
# its synthesis and the gates as cells, as in the top's own check.
define release_unit_own
	rm -rf $(RELEASE_UNIT_BUILD)/$(1)/own
	mkdir -p $(RELEASE_UNIT_BUILD)/$(1)/own/inputs
	$(RELEASE_UNIT_PIN) gatesyn ref --top $(1) $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) \
	    --findings $(RELEASE_UNIT_BUILD)/$(1)/own/inputs/findings.txt \
	    -o $(RELEASE_UNIT_BUILD)/$(1)/own/inputs/reference.v $(release_unit_files_$(1)) \
	    2>&1 | tee $(RELEASE_UNIT_BUILD)/$(1)/own/reference.log
	cp -r $(RELEASE_UNIT_BUILD)/$(1)/synth/stages $(RELEASE_UNIT_BUILD)/$(1)/own/inputs/stages
	python3 tools/eqcheck_job.py --netlist $(RELEASE_UNIT_BUILD)/$(1)/synth/netlist.v --top $(1) \
	    --inputs $(RELEASE_UNIT_BUILD)/$(1)/own/inputs --clocks '$(call release_unit_clocks,$(1))' \
	    --constants scan_en=0 $(call release_unit_rule,$(1)) --wall $(RELEASE_UNIT_WALL_S) --threads 1 \
	    $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) > $(RELEASE_UNIT_BUILD)/$(1)/own/job.yaml
	cd $$(realpath $(RELEASE_UNIT_BUILD)/$(1)/own) && start=$$SECONDS; \
	    $(RELEASE_UNIT_PIN) eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status after $$((SECONDS - start)) s"; test $$status -eq 0
endef

# Scan is compared in the functional mode, as in the other checks.
$(RELEASE_UNIT_TARGETS): release-unit-%:
	$(call release_unit_synth,$*)
	$(call release_unit_own,$*)
	$(call release_unit_reference,$(RELEASE_UNIT_BUILD)/$*/release,$*)
	$(call release_unit_compare,$(RELEASE_UNIT_BUILD)/$*/release,$*,,0)

# One gate of a unit's netlist copy is held shut. A gate held open is no bad
# input here: every register behind these gates either holds by its own
# enable or loads on each edge in 1.0, so a gate held open acts as 1.0 does.
release-equivalence-units-bad:
	$(call release_unit_synth,$(RELEASE_UNIT_BAD))
	$(call release_unit_reference,$(RELEASE_UNIT_BUILD)/$(RELEASE_UNIT_BAD)/bad,$(RELEASE_UNIT_BAD))
	$(call release_unit_compare,$(RELEASE_UNIT_BUILD)/$(RELEASE_UNIT_BAD)/bad,$(RELEASE_UNIT_BAD),\
	    --shut-gate '$(RELEASE_UNIT_BAD_GATE)',1)

# Both gates of the register port held open, which has to pass.
release-equivalence-units-open:
	$(call release_unit_synth,$(RELEASE_UNIT_BAD))
	$(call release_unit_reference,$(RELEASE_UNIT_BUILD)/$(RELEASE_UNIT_BAD)/open,$(RELEASE_UNIT_BAD))
	$(call release_unit_compare,$(RELEASE_UNIT_BUILD)/$(RELEASE_UNIT_BAD)/open,$(RELEASE_UNIT_BAD),\
	    $(foreach gate,$(RELEASE_UNIT_OPEN_GATES),--tie-enable '$(gate)'),0)

# ---------------------------------------------------------------------------
# Register block between its port and the partitions
# ---------------------------------------------------------------------------

# The register block differs from release 1.0 only at inputs that its
# neighbours in the top never give. Three properties of the 1.1 RTL bound
# those inputs, each shown by sby for every cycle after a reset, and the
# comparison then runs with the register block inside a window that drives
# its inputs only so.
RELEASE_FORMAL      = build/formal
RELEASE_FORMAL_PIN  = $(RELEASE_PIN)

.PHONY: release-window-properties release-window-properties-bad

# $(1) check, $(2) task, $(3) the sby exit that passes (0 proved, 2 failed)
define release_property
	rm -rf $(RELEASE_FORMAL)/$(1)_$(2)
	cd formal && start=$$SECONDS; $(RELEASE_FORMAL_PIN) sby -f -d ../$(RELEASE_FORMAL)/$(1)_$(2) $(1).sby $(2) \
	    > ../$(RELEASE_FORMAL)/$(1)_$(2).log 2>&1; status=$$?; \
	    grep -E 'summary: (engine|successful|  failed)|DONE' ../$(RELEASE_FORMAL)/$(1)_$(2).log; \
	    echo "sby $(1) $(2) exit $$status after $$((SECONDS - start)) s"; test $$status -eq $(3)
endef

# The bad inputs are copies of the RTL with one fault each, written into the
# build folder: the register port issues without waiting for the reply, and
# the reset tree gives the register block its reset a cycle early. The
# partition's bad run reads its register file as a box, so its answers are
# free.
define release_property_mutants
	mkdir -p $(RELEASE_FORMAL)
	sed 's/core_ready && !in_flight;/core_ready;/' rtl/ilb_cfg_port.v > $(RELEASE_FORMAL)/ilb_cfg_port_unspaced.v
	sed 's/reset_regs      <= reset_top_early;/reset_regs      <= reset_top_stage_b;/' rtl/ilb_reset.v \
	    > $(RELEASE_FORMAL)/ilb_reset_short.v
	! cmp -s rtl/ilb_cfg_port.v $(RELEASE_FORMAL)/ilb_cfg_port_unspaced.v
	! cmp -s rtl/ilb_reset.v $(RELEASE_FORMAL)/ilb_reset_short.v
endef

release-window-properties:
	mkdir -p $(RELEASE_FORMAL)
	$(call release_property,answer_window,partition,0)
	$(call release_property,access_spacing,port,0)
	$(call release_property,reset_alignment,tree,0)

release-window-properties-bad:
	$(call release_property_mutants)
	$(call release_property,answer_window,bad,2)
	$(call release_property,access_spacing,bad,2)
	$(call release_property,reset_alignment,bad,2)

# The window holds the register block's neighbours to what the properties
# show: answers two cycles after a select and outside the reset stages, one
# access at a time, and the reset, access and answers from flip-flops as in
# the top. The same window stands in kit cells around the unit netlist.
RELEASE_WINDOW           = $(RELEASE_UNIT_BUILD)/ilb_regs/window
RELEASE_WINDOW_BAD_GATE ?= bus_out[0].u_stage_gate.u_cell

.PHONY: release-unit-ilb_regs-window release-unit-ilb_regs-window-bad

# $(1) folder, $(2) more job options, $(3) the exit that passes
define release_window_compare
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/rtl/rtl
	for file in $(release_unit_files_ilb_regs); do \
	    git show $(RELEASE_BASE):$$file > $(1)/rtl/$$file || exit 1; \
	done
	cp tools/release_window/ilb_regs_window.v $(1)/rtl/
	cd $(1)/rtl && $(RELEASE_UNIT_PIN) gatesyn ref --top ilb_regs_window $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) \
	    --findings $(abspath $(1))/inputs/findings.txt -o $(abspath $(1))/inputs/reference.v \
	    $(release_unit_files_ilb_regs) ilb_regs_window.v 2>&1 | tee $(abspath $(1))/reference.log
	cat $(RELEASE_UNIT_BUILD)/ilb_regs/synth/netlist.v tools/release_window/ilb_regs_window_cells.v > $(1)/candidate.v
	python3 tools/eqcheck_job.py --netlist $(1)/candidate.v --top ilb_regs_window --inputs $(1)/inputs --clocks clk \
	    --constants scan_en=0 --clock-gates as_enables --without-hints --reset reset_n=0 $(RELEASE_UNIT_RESET) \
	    --wall $(RELEASE_UNIT_WALL_S) --threads 1 $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$SECONDS; $(RELEASE_UNIT_PIN) eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status after $$((SECONDS - start)) s"; test $$status -eq $(3)
endef

release-unit-ilb_regs-window:
	$(call release_unit_synth,ilb_regs)
	$(call release_window_compare,$(RELEASE_WINDOW),$(RELEASE_WINDOW_OPTIONS),0)

# A stage gate of group 0 held shut in the copy, so its select never leaves.
release-unit-ilb_regs-window-bad:
	$(call release_unit_synth,ilb_regs)
	$(call release_window_compare,$(RELEASE_WINDOW)_bad,--shut-gate '$(RELEASE_WINDOW_BAD_GATE)',1)

# ---------------------------------------------------------------------------
# Scheduler and selector with their gates' conditions as hints
# ---------------------------------------------------------------------------

# Both units' comparisons end with no relation, since 1.1 holds registers
# behind a closed gate that 1.0 loads on every edge, and the two agree only
# under conditions on the history and record flip-flops that open the gates.
# tools/release_hints/UNIT.lec states those conditions and maps every
# register to its namesake; the check proves each line or drops it. Both
# designs take the reset through one flip-flop, as from ilb_reset in the top.
RELEASE_HINTED_UNITS   ?= ilb_scheduler ilb_selector
RELEASE_HINTED_TARGETS  = $(addsuffix -hinted,$(addprefix release-unit-,$(RELEASE_HINTED_UNITS)))
RELEASE_HINTED_BAD     ?= ilb_scheduler
RELEASE_HINTED_BAD_GATE ?= u_pop_gate.u_cell

.PHONY: $(RELEASE_HINTED_TARGETS) release-equivalence-units-hinted release-equivalence-units-hinted-bad

release-equivalence-units-hinted: $(RELEASE_HINTED_TARGETS)

# $(1) folder, $(2) unit, $(3) more job options, $(4) the exit that passes
define release_hinted_compare
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/rtl/rtl
	for file in $(release_unit_files_$(2)); do \
	    git show $(RELEASE_BASE):$$file > $(1)/rtl/$$file || exit 1; \
	done
	cd $(1)/rtl && $(RELEASE_UNIT_PIN) gatesyn ports --top $(2) -o ../ports.json $(release_unit_files_$(2))
	python3 tools/release_wrapper.py --ports $(1)/ports.json --unit $(2) --wrapper $(2)_release \
	    --add-input scan_en --registered-reset reset_n > $(1)/rtl/wrapper.v
	python3 tools/release_wrapper.py --ports $(1)/ports.json --unit $(2) --wrapper $(2)_release \
	    --add-input scan_en --pass-input scan_en --registered-reset reset_n --cells > $(1)/wrapper_cells.v
	cd $(1)/rtl && $(RELEASE_UNIT_PIN) gatesyn ref --top $(2)_release $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) \
	    --findings $(abspath $(1))/inputs/findings.txt -o $(abspath $(1))/inputs/reference.v \
	    $(release_unit_files_$(2)) wrapper.v 2>&1 | tee $(abspath $(1))/reference.log
	cat $(RELEASE_UNIT_BUILD)/$(2)/synth/netlist.v $(1)/wrapper_cells.v > $(1)/candidate.v
	python3 tools/release_hints.py --netlist $(1)/candidate.v --unit $(2) --candidate-scope u_release. \
	    --golden $(1)/inputs/reference.v --golden-scope u_release. --template tools/release_hints/$(2).lec \
	    --output $(1)/inputs/hints
	python3 tools/eqcheck_job.py --netlist $(1)/candidate.v --top $(2)_release --inputs $(1)/inputs --clocks clk \
	    --constants scan_en=0 --clock-gates as_enables --without-hints --reset reset_n=0 $(RELEASE_UNIT_RESET) \
	    --wall $(RELEASE_UNIT_WALL_S) --threads 1 $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(3) > $(1)/job.yaml
	echo "hints: ['inputs/hints']" >> $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$SECONDS; $(RELEASE_UNIT_PIN) eqcheck --config job.yaml 2>&1 | tee eqcheck.log; \
	    status=$${PIPESTATUS[0]}; echo "eqcheck exit $$status after $$((SECONDS - start)) s"; test $$status -eq $(4)
endef

$(RELEASE_HINTED_TARGETS): release-unit-%-hinted:
	$(call release_unit_synth,$*)
	$(call release_hinted_compare,$(RELEASE_UNIT_BUILD)/$*/hinted,$*,,0)

# The scheduler's pop gate held shut in the copy.
release-equivalence-units-hinted-bad:
	$(call release_unit_synth,$(RELEASE_HINTED_BAD))
	$(call release_hinted_compare,$(RELEASE_UNIT_BUILD)/$(RELEASE_HINTED_BAD)/hinted_bad,$(RELEASE_HINTED_BAD),\
	    --shut-gate '$(RELEASE_HINTED_BAD_GATE)',1)

# ---------------------------------------------------------------------------
# Register block, 1.0 RTL against 1.1 RTL
# ---------------------------------------------------------------------------

# The window of both releases in one miter, from a power-up at zero. The
# prove task asks PDR for a proof, the bounded task checks 60 steps (30
# cycles). RELEASE_MITER_S bounds each run.
RELEASE_MITER_S ?= 1500

.PHONY: release-regs-rtl-miter

release-regs-rtl-miter:
	mkdir -p $(RELEASE_FORMAL)
	git show $(RELEASE_BASE):rtl/ilb_regs.v | sed 's/^module ilb_regs (/module ilb_regs_old (/' \
	    > $(RELEASE_FORMAL)/ilb_regs_old.v
	sed 's/^module ilb_regs_window (/module window_old (/; s/^  ilb_regs u_regs (/  ilb_regs_old u_regs (/' \
	    tools/release_window/ilb_regs_window.v > $(RELEASE_FORMAL)/window_old.v
	sed 's/^module ilb_regs_window (/module window_new (/; s/^    .reset_n           (block_reset_n),/&\n    .scan_en           (scan_en),/' \
	    tools/release_window/ilb_regs_window.v > $(RELEASE_FORMAL)/window_new.v
	grep -q 'scan_en           (scan_en)' $(RELEASE_FORMAL)/window_new.v
	-$(foreach task,prove bounded,cd formal && start=$$SECONDS; timeout $(RELEASE_MITER_S) $(RELEASE_FORMAL_PIN) \
	    sby -f -d ../$(RELEASE_FORMAL)/regs_release_miter_$(task) regs_release_miter.sby $(task) \
	    > ../$(RELEASE_FORMAL)/regs_release_miter_$(task).log 2>&1; \
	    echo "sby regs_release_miter $(task) exit $$? after $$((SECONDS - start)) s"; cd ..;)
