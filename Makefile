# ============================================================================
# Makefile: Longspur-ILB builds, layout flow and checks
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL        ?= ilb_port_group
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD        ?= build/$(LEVEL)
CONFIG       := flow/$(LEVEL).cfg.tcl
FUNC_SDC     := constraints/$(LEVEL).func.sdc
DESIGN_JSON  := designs/$(LEVEL).json
RTL_LIST     := $(BUILD)/rtl_files.f
RTL_SOURCES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export LEVEL THREADS PLATFORM_DIR
export BUILD_DIR := $(BUILD)
export FLOW_DIR  := flow
export SDC       := $(FUNC_SDC)
export RTL_FILES := $(RTL_LIST)

include tools/tools.mk
-include tools/sim.mk
include tools/equivalence.mk

# the cluster top's targets
ifneq ($(wildcard tools/ilb_cluster.mk),)
include tools/ilb_cluster.mk
endif
include tools/equivalence_top.mk
include tools/equivalence_release.mk
include tools/handoff.mk

FLOW_COMMON  := flow/kit.tcl flow/load.tcl flow/reports.tcl $(CONFIG) $(FUNC_SDC)

# a level may replace a stage's script with flow/LEVEL.STAGE.tcl
stage_script  = $(firstword $(wildcard flow/$(LEVEL).$(1).tcl) flow/$(1).tcl)

.PHONY: all synth floorplan pdn scan place cts route final picture check-floorplan \
        check-top-floorplan check-top-floorplan-bad slvt-share \
        check-floorplan-bad lint test bench early routed-checks versions clean-level FORCE

all: final

# ---------------------------------------------------------------------------
# Layout flow, one checkpoint a stage
# ---------------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
route:     $(BUILD)/7_route.odb
final:     $(BUILD)/8_final.odb $(BUILD)/8_final.gds

# the level's RTL files, as its design description lists them
$(RTL_LIST): $(DESIGN_JSON)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage depends on the stamp of its inputs alone. The stamp is checked on
# every call and rewritten only when an input's content has changed, so new
# dates (a fresh checkout, a build folder kept from an earlier session) or an
# upstream stage that ran again to the same result rebuild nothing.
STAMPS := $(BUILD)/stamps

inputs_synth     = $(RTL_LIST) $(RTL_SOURCES) $(FUNC_SDC) $(CONFIG) flow/kit.tcl tools/synth.tcl
inputs_floorplan = $(BUILD)/1_synth.v $(call stage_script,floorplan) $(FLOW_COMMON)
inputs_pdn       = $(BUILD)/2_floorplan.odb $(call stage_script,pdn) $(FLOW_COMMON)
inputs_scan      = $(BUILD)/3_pdn.odb $(call stage_script,scan) $(FLOW_COMMON)
inputs_place     = $(BUILD)/4_scan.odb $(call stage_script,place) flow/stitch.tcl $(FLOW_COMMON)
inputs_cts       = $(BUILD)/5_place.odb $(call stage_script,cts) tools/tools.mk $(FLOW_COMMON)
inputs_route     = $(BUILD)/6_cts.odb $(call stage_script,route) $(LAYOUT_ECO_HOOK) $(FLOW_COMMON)
inputs_final     = $(BUILD)/7_route.odb $(call stage_script,final) $(FLOW_COMMON)
inputs_gds       = $(BUILD)/8_final.def scripts/gds_merge.py

STAGES := synth floorplan pdn scan place cts route final gds
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sha256: $$(inputs_$(stage))))

$(STAMPS)/%.sha256: FORCE
	@python3 scripts/stamp.py $@ $(inputs_$*)

FORCE:

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(LAYOUT_RUN) $(call stage_script,floorplan) 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(LAYOUT_RUN) $(call stage_script,pdn) 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha256
	$(LAYOUT_RUN) $(call stage_script,scan) 2>&1 | tee $(BUILD)/logs/4_scan.log

$(BUILD)/5_place.odb: $(STAMPS)/place.sha256
	$(LAYOUT_RUN) $(call stage_script,place) 2>&1 | tee $(BUILD)/logs/5_place.log

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha256
	$(LAYOUT_RUN) $(call stage_script,cts) 2>&1 | tee $(BUILD)/logs/6_cts.log

$(BUILD)/7_route.odb: $(STAMPS)/route.sha256
	$(LAYOUT_RUN) $(call stage_script,route) 2>&1 | tee $(BUILD)/logs/7_route.log

# fill, checks, database, DEF, netlist and a SPEF a corner
$(BUILD)/8_final.odb $(BUILD)/8_final.def &: $(STAMPS)/final.sha256
	$(LAYOUT_RUN) $(call stage_script,final) 2>&1 | tee $(BUILD)/logs/8_final.log

# The register files have no layout of their own: they stay empty cells, and
# sign-off treats them as black boxes.
$(BUILD)/8_final.gds: $(STAMPS)/gds.sha256
	$(GDS_RUN) scripts/gds_merge.py --def $(BUILD)/8_final.def --top $(LEVEL) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --empty 'fakeregfile_.*' --out $@ 2>&1 | tee $(BUILD)/logs/8_gds.log

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

picture: $(BUILD)/8_final.odb
	PICTURE_DEF=$(BUILD)/8_final.def PICTURE_PNG=$(BUILD)/8_final.png PICTURE_RESOLUTION=0.25 \
	    $(PICTURE_RUN) flow/picture.tcl

clean-level:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

check-floorplan: $(BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --config $(CONFIG) \
	    --lef-dir $(PLATFORM_DIR)/lef

# The check must reject a floorplan with a macro turned the wrong way, a lane
# pin on the north edge and a broken chain.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --config $(CONFIG) \
	    --lef-dir $(PLATFORM_DIR)/lef

# The top's floorplan rules, on its final layout by default
TOP_CHECK_STAGE ?= 8_final

check-top-floorplan: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def \
	    --config $(TOP_CONFIG) --lef-dir $(PARTITION_VIEWS) --lef-dir $(PLATFORM_DIR)/lef

# The check must report partitions out of order, off the strip, turned or too
# far apart, a pipe pin on the south edge, a pin on M8, a wire on M8, a row in
# the partitions' halo, a lane buffer away from its pin and a lane port wired
# straight to its partition pin.
check-top-floorplan-bad: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	python3 tests/cases/make_bad_top_def.py --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def \
	    --out $(TOP_BUILD)/bad_floorplan.def
	! python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/bad_floorplan.def --config $(TOP_CONFIG) \
	    --lef-dir $(PARTITION_VIEWS) --lef-dir $(PLATFORM_DIR)/lef > $(TOP_BUILD)/bad_floorplan.txt
	for rule in orientation order 'south edge' strip channels 'pipe pins' 'lane pins' 'pin layers' \
	    'lane buffers' 'partition rows' 'routing layers'; do \
	    grep -q "^FAIL $$rule:" $(TOP_BUILD)/bad_floorplan.txt || { echo "not reported: $$rule"; exit 1; }; \
	done

# SLVT share of each level's final layout, and of the whole cluster
slvt-share: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb build/ilb_port_group/8_final.odb
	python3 scripts/slvt_share.py --def build/ilb_port_group/8_final.def
	python3 scripts/slvt_share.py --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def
	python3 scripts/slvt_share.py --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def \
	    --partition-def build/ilb_port_group/8_final.def

# ---------------------------------------------------------------------------
# Standard cells by unit, synthesized and final, of both levels
# ---------------------------------------------------------------------------

CELLS_BY_UNIT_NETLISTS = $(PARTITION_BUILD)/1_synth.v $(PARTITION_BUILD)/8_final.v \
                         $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/8_final.v

.PHONY: cells-by-unit cells-by-unit-bad
cells-by-unit:
	python3 scripts/cells_by_unit.py $(CELLS_BY_UNIT_NETLISTS) | tee $(TOP_BUILD)/cells_by_unit.txt

# The count must reject a net with two drivers, and the self-test holds the
# unit rules to a small netlist and rejects seven bad inputs.
cells-by-unit-bad:
	python3 scripts/cells_by_unit.py --self-test
	! python3 scripts/cells_by_unit.py tests/cases/bad_unit_netlist.v

# ---------------------------------------------------------------------------
# Flat timing across the levels, one session a mode and corner
# ---------------------------------------------------------------------------

FLAT_DIR  ?= build/flat
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing flat-timing-bad
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)

flat_mode   = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_env    = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) \
              FLAT_REPORTS=$(FLAT_DIR)/$(1) FLAT_TOP_CONFIG=$(TOP_CONFIG) FLAT_CLOCK_REPORT=1 \
              FLAT_TOP_NETLIST=$(TOP_BUILD)/8_final.v FLAT_PARTITION_NETLIST=$(PARTITION_BUILD)/8_final.v \
              FLAT_TOP_SPEF=$(TOP_BUILD)/8_final_$(call flat_corner,$(1)).spef \
              FLAT_PARTITION_SPEF=$(PARTITION_BUILD)/8_final_$(call flat_corner,$(1)).spef \
              FLAT_SDC=constraints/ilb_cluster.$(call flat_mode,$(1)).sdc

$(FLAT_DIR)/%.log: $(TOP_BUILD)/8_final.odb $(PARTITION_BUILD)/8_final.odb scripts/flat_timing.tcl scripts/clock_report.tcl \
                   scripts/scan_enable.tcl constraints/ilb_cluster.func.sdc constraints/ilb_cluster.shift.sdc
	mkdir -p $(FLAT_DIR)
	$(call flat_env,$*) $(TOP_PIN) sta -no_init -exit scripts/flat_timing.tcl > $@.tmp 2>&1; \
	    status=$$?; mv $@.tmp $@; grep "^FLAT\|^FAIL" $@; test $$status -eq 0 || { mv $@ $@.failed; exit 1; }

# The partition's SPEF left out, and then scan_en held at 1 in the shift
# mode: each run must fail, the second on the scan enable's missing paths.
flat-timing-bad: $(TOP_BUILD)/8_final.odb $(PARTITION_BUILD)/8_final.odb
	mkdir -p $(FLAT_DIR)
	! $(call flat_env,func-slow) FLAT_PARTITION_SPEF=$(FLAT_DIR)/missing.spef FLAT_REPORTS=$(FLAT_DIR)/bad \
	    $(TOP_PIN) sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad.log 2>&1
	grep -q "^FAIL missing input partition_spef" $(FLAT_DIR)/bad.log
	{ cat constraints/ilb_cluster.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(FLAT_DIR)/bad_scan_en.sdc
	! $(call flat_env,shift-slow) FLAT_SDC=$(FLAT_DIR)/bad_scan_en.sdc FLAT_REPORTS=$(FLAT_DIR)/bad_scan_en \
	    $(TOP_PIN) sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad_scan_en.log 2>&1
	grep -q "^FAIL scan_en: no timed path" $(FLAT_DIR)/bad_scan_en.log
	@echo "FLAT BAD INPUT FAILED AS EXPECTED"

# ---------------------------------------------------------------------------
# IR maps of each rail, from the sign-off runs' static analysis
# ---------------------------------------------------------------------------

# drop limits: 0.4% in a partition, 2.0% for the top's own grid and bumps
IR_LIMIT_ilb_port_group := 0.4
IR_LIMIT_ilb_cluster    := 2.0
IR_BIN_ilb_port_group   := 1
IR_BIN_ilb_cluster      := 4

.PHONY: ir-maps ir-maps-bad
ir_map = python3 scripts/ir_map.py --voltage build/signoff/$(1)/ir/$(2).voltage.csv --net $(2) \
         --limit $(IR_LIMIT_$(1)) --bin $(IR_BIN_$(1)) --png build/ir_maps/$(1)_$(2).png || status=1;

ir-maps:
	mkdir -p build/ir_maps
	@status=0; $(foreach level,ilb_port_group ilb_cluster,$(foreach net,VDD VSS,$(call ir_map,$(level),$(net)))) \
	    exit $$status

# a limit of 0.01% must fail
ir-maps-bad:
	mkdir -p build/ir_maps
	! python3 scripts/ir_map.py --voltage build/signoff/ilb_port_group/ir/VDD.voltage.csv --net VDD \
	    --limit 0.01 --png build/ir_maps/bad.png
	@echo "IR MAP BAD INPUT FAILED AS EXPECTED"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

early: $(BUILD)/5_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/5_place.def --out build/signoff/$(LEVEL).early

# sign-off's checks that a routed database without GDS allows
ROUTED_CHECKS := placement,macros,grid,routing,size,structure,slack,clocks,electrical,sdc,constrained,exceptions

routed-checks: $(BUILD)/7_route.odb
	signoff run signoff/$(LEVEL).toml --only $(ROUTED_CHECKS) -D layout=7_route -j 4 \
	    --out build/signoff/$(LEVEL).route

# Sign-off runs record their figures in runs/signoff.csv; SIGNOFF_ARGS adds
# --release for a release.
SIGNOFF_ARGS ?= --record
SIGNOFF_JOBS ?= 6
export SIGNOFF_ARGS SIGNOFF_JOBS

# one level rebuilt to GDS, its equivalence check, then its whole sign-off
signoff-level: final equivalence
	$(TOP_PIN) signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL)

# Every level from the sources to GDS and its whole sign-off, then the
# project's own checks of what sign-off does not measure. The partition's
# layout comes first; then its sign-off runs beside the top's layout, and the
# top's sign-off beside the own checks that read only the layouts, each side
# on its own cores. The IR maps, which read both sign-off runs, come last.
# Every step runs even if an earlier one failed, its log is
# build/signoff_steps/STEP.log, and the target fails if any step did.
SIGNOFF_STEP_LOGS := build/signoff_steps
SIGNOFF_CORES_A   ?= 0-7
SIGNOFF_CORES_B   ?= 8-14
SIGNOFF_OWN_STEPS := slack scan-partition scan-cluster reset flat floorplans slvt power handoff
SIGNOFF_STEPS     := partition-layout partition top-layout top $(SIGNOFF_OWN_STEPS) ir-maps

signoff:
	@mkdir -p $(SIGNOFF_STEP_LOGS); rm -f $(SIGNOFF_STEP_LOGS)/*.failed; \
	run() { \
	    cores=$$1; step=$$2; start=$$(date +%s); \
	    echo "== signoff step $$step on cores $$cores from $$(date -u +%H:%M:%S)"; \
	    if TOP_CPUS=$$cores taskset -c $$cores $(MAKE) --no-print-directory signoff-step-$$step \
	        > $(SIGNOFF_STEP_LOGS)/$$step.log 2>&1; then result=pass; \
	    else result=FAIL; touch $(SIGNOFF_STEP_LOGS)/$$step.failed; fi; \
	    echo "== signoff step $$step: $$result in $$(( $$(date +%s) - start )) s"; \
	}; \
	run $(SIGNOFF_CORES_A) partition-layout; \
	run $(SIGNOFF_CORES_B) partition & run $(SIGNOFF_CORES_A) top-layout & wait; \
	run $(SIGNOFF_CORES_A) top & \
	( for step in $(SIGNOFF_OWN_STEPS); do run $(SIGNOFF_CORES_B) $$step; done ) & wait; \
	run $(SIGNOFF_CORES_B) ir-maps; \
	grep -h "^SIGNOFF " $(SIGNOFF_STEP_LOGS)/partition.log $(SIGNOFF_STEP_LOGS)/top.log; \
	failed=$$(cd $(SIGNOFF_STEP_LOGS) && ls *.failed 2>/dev/null | sed 's/[.]failed$$//' | tr '\n' ' '); \
	echo "signoff: failed steps: $${failed:-none}"; test -z "$$failed"

.PHONY: signoff signoff-level $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-step-partition-layout:
	$(MAKE) --no-print-directory LEVEL=ilb_port_group final equivalence
signoff-step-partition:
	signoff run signoff/ilb_port_group.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/ilb_port_group
signoff-step-top-layout:
	$(MAKE) --no-print-directory -o $(PARTITION_BUILD)/8_final.odb -o $(PARTITION_BUILD)/8_final.gds \
	    top-gds top-picture top-equivalence
signoff-step-top:
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP_LEVEL)
signoff-step-scan-partition:
	$(MAKE) --no-print-directory LEVEL=ilb_port_group scan-shift scan-shift-bad
signoff-step-scan-cluster:
	$(MAKE) --no-print-directory LEVEL=ilb_cluster -o $(TOP_BUILD)/8_final.v -o $(TOP_BUILD)/8_final.odb scan-shift scan-shift-bad
signoff-step-reset:
	$(MAKE) --no-print-directory reset-x reset-x-bad
signoff-step-flat:
	$(MAKE) --no-print-directory flat-timing flat-timing-bad
signoff-step-floorplans:
	$(MAKE) --no-print-directory LEVEL=ilb_port_group check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory check-top-floorplan check-top-floorplan-bad
signoff-step-slvt:
	$(MAKE) --no-print-directory slvt-share
signoff-step-power:
	$(MAKE) --no-print-directory power power-bad power-bad-activity power-bad-switching power-enables
signoff-step-slack:
	$(MAKE) --no-print-directory top-slack
signoff-step-handoff:
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-bad
signoff-step-ir-maps:
	$(MAKE) --no-print-directory ir-maps ir-maps-bad

# ---------------------------------------------------------------------------
# Checks of the sources
# ---------------------------------------------------------------------------

lint:
	bash scripts/lint.sh

bench:
	signoff run signoff/ilb_cluster.toml --only design,bench --out build/signoff/ilb_cluster.bench

test: lint
	@set -e; for script in tests/unit/run_*.sh; do \
	    test -e "$$script" || { echo "no unit tests in tests/unit"; exit 1; }; \
	    echo "== $$script"; BUILD_DIR= bash "$$script"; \
	done
	$(MAKE) gating-bench gating-bad
	$(MAKE) registers-bench registers-bad
	$(MAKE) latency-bench latency-bad
	$(MAKE) bench

# the cluster testbench with the gating checkers bound, and the checkers
# against enables that miss one term. The scripts take BUILD_DIR as their own
# folder, which this file exports as the level's.
.PHONY: gating-bench gating-bad
gating-bench:
	BUILD_DIR= bash tests/gating/run_bench.sh

gating-bad:
	bash tests/gating/run_bad.sh

# the register map testbench, the extra bench of the cluster's sign-off, and
# the same testbench against stuck bits of the register return stage
.PHONY: registers-bench registers-bad
registers-bench:
	BUILD_DIR= bash tests/extra/run_registers.sh

registers-bad:
	bash tests/extra/run_bad.sh

# the cluster testbench with the lane-to-bus latency checker bound, and the
# checker against a bound one cycle too tight and a bus that it never sees
.PHONY: latency-bench latency-bad
latency-bench:
	BUILD_DIR= sh tests/latency/run_bench.sh

latency-bad:
	BUILD_DIR= sh tests/latency/run_bad.sh

ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model/murphi/model.mk is missing: no protocol model to run"
	@exit 1
endif

versions:
	$(TOOL_VERSIONS)
