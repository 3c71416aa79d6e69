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

FLOW_COMMON  := flow/kit.tcl flow/load.tcl flow/reports.tcl $(CONFIG) $(FUNC_SDC)

# a level may replace a stage's script with flow/LEVEL.STAGE.tcl
stage_script  = $(firstword $(wildcard flow/$(LEVEL).$(1).tcl) flow/$(1).tcl)

.PHONY: all synth floorplan pdn scan place cts route picture check-floorplan check-floorplan-bad \
        lint test bench signoff early routed-checks versions clean-level

all: route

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

# the level's RTL files, as its design description lists them
$(RTL_LIST): $(DESIGN_JSON)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(BUILD)/1_synth.v: $(RTL_LIST) $(RTL_SOURCES) $(FUNC_SDC) $(CONFIG) flow/kit.tcl tools/synth.tcl
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(call stage_script,floorplan) $(FLOW_COMMON)
	$(LAYOUT_RUN) $(call stage_script,floorplan) 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(call stage_script,pdn) $(FLOW_COMMON)
	$(LAYOUT_RUN) $(call stage_script,pdn) 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(call stage_script,scan) $(FLOW_COMMON)
	$(LAYOUT_RUN) $(call stage_script,scan) 2>&1 | tee $(BUILD)/logs/4_scan.log

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(call stage_script,place) flow/stitch.tcl $(FLOW_COMMON)
	$(LAYOUT_RUN) $(call stage_script,place) 2>&1 | tee $(BUILD)/logs/5_place.log

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(call stage_script,cts) $(FLOW_COMMON)
	$(LAYOUT_RUN) $(call stage_script,cts) 2>&1 | tee $(BUILD)/logs/6_cts.log

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb $(call stage_script,route) $(FLOW_COMMON)
	$(LAYOUT_RUN) $(call stage_script,route) 2>&1 | tee $(BUILD)/logs/7_route.log

picture: $(BUILD)/5_place.odb
	PICTURE_DEF=$(BUILD)/5_place.def PICTURE_PNG=$(BUILD)/5_place.png PICTURE_RESOLUTION=0.1 \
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

signoff:
	@echo "make signoff: the final stage (GDS merge, hand-off LEF, Liberty, netlist and SPEF), the top level and eqcheck are not built yet"
	@exit 1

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
	    echo "== $$script"; bash "$$script"; \
	done
	$(MAKE) bench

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
