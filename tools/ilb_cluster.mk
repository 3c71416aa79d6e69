# ============================================================================
# ilb_cluster.mk: cluster top targets and their tool commands
# ============================================================================

# Included by the Makefile after tools.mk. Every target here builds the top
# whatever LEVEL says, so the environment of each command is set in full.

TOP_LEVEL       := ilb_cluster
TOP_BUILD       := build/$(TOP_LEVEL)
TOP_CONFIG      := flow/$(TOP_LEVEL).cfg.tcl
TOP_FUNC_SDC    := constraints/$(TOP_LEVEL).func.sdc
TOP_SHIFT_SDC   := constraints/$(TOP_LEVEL).shift.sdc

# partition database that the top's views are written from
PARTITION_DB    ?= build/ilb_port_group/7_route.odb
PARTITION_VIEWS := $(TOP_BUILD)/partition
PARTITION_LIBS  := $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/ilb_port_group_$(corner).lib)

# each run pinned to its own cores
TOP_CPUS        ?= 0-7
TOP_PIN          = taskset -c $(TOP_CPUS)

# the top's RTL files, as design.json lists them
TOP_RTL_LIST    := $(TOP_BUILD)/rtl_files.f
TOP_RTL_SOURCES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2>/dev/null)

TOP_ENV = LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP_BUILD) FLOW_DIR=flow SDC=$(TOP_FUNC_SDC) \
          RTL_FILES=$(TOP_RTL_LIST) PARTITION_VIEWS=$(PARTITION_VIEWS) THREADS=$(THREADS)
TOP_COMMON := flow/kit.tcl flow/load.tcl $(TOP_CONFIG) $(TOP_FUNC_SDC) $(PARTITION_LIBS)

.PHONY: top-views top-synth top-floorplan top-pdn top-bumps top-scan top-place top-ir \
        top-picture top-early top-all

top-all: top-place top-ir top-picture

# ---------------------------------------------------------------------------
# Partition views, one session a corner
# ---------------------------------------------------------------------------

top-views: $(PARTITION_LIBS) $(PARTITION_VIEWS)/ilb_port_group.lef

$(PARTITION_VIEWS)/ilb_port_group_%.lib: $(PARTITION_DB) flow/abstract.tcl constraints/ilb_port_group.func.sdc
	mkdir -p $(TOP_BUILD)/logs
	LEVEL=ilb_port_group FLOW_DIR=flow SDC=constraints/ilb_port_group.func.sdc THREADS=$(THREADS) \
	ABSTRACT_SOURCE=$(PARTITION_DB) ABSTRACT_DIR=$(PARTITION_VIEWS) ABSTRACT_CORNER=$* \
	    $(TOP_PIN) $(LAYOUT_RUN) flow/abstract.tcl 2>&1 | tee $(TOP_BUILD)/logs/0_views_$*.log

# every corner's session writes the same LEF; the slow one stands for it
$(PARTITION_VIEWS)/ilb_port_group.lef: $(PARTITION_VIEWS)/ilb_port_group_slow.lib

# ---------------------------------------------------------------------------
# Synthesis, the partition as a black box by its views
# ---------------------------------------------------------------------------

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_RTL_LIST): design.json
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(TOP_BUILD)/1_synth.v: $(TOP_RTL_LIST) $(wildcard $(TOP_RTL_SOURCES)) $(TOP_COMMON) tools/synth.tcl
	$(TOP_ENV) $(TOP_PIN) $(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-bumps:     $(TOP_BUILD)/bumps/VDD.vsrc
top-scan:      $(TOP_BUILD)/4_scan.odb
top-place:     $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top_floorplan.tcl $(TOP_COMMON) $(PARTITION_VIEWS)/ilb_port_group.lef
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top_pdn.tcl $(TOP_COMMON)
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_pdn.log

$(TOP_BUILD)/bumps/VDD.vsrc: $(TOP_BUILD)/3_pdn.odb scripts/ir_bumps.tcl $(TOP_CONFIG)
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) scripts/ir_bumps.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_bumps.log

# the partition's scan swap serves the top too, with the top's exclusions
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/scan.tcl $(TOP_COMMON)
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/scan.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_scan.log

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/top_place.tcl flow/top_stitch.tcl flow/reports.tcl $(TOP_COMMON) $(TOP_SHIFT_SDC)
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_place.log

# ---------------------------------------------------------------------------
# Static IR drop from the bumps, estimated power
# ---------------------------------------------------------------------------

top-ir: $(TOP_BUILD)/reports/ir_VDD.txt

$(TOP_BUILD)/reports/ir_VDD.txt: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/bumps/VDD.vsrc flow/top_ir.tcl $(TOP_COMMON)
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_PIN) openroad -exit flow/top_ir.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_ir.log

# ---------------------------------------------------------------------------
# Picture and early sign-off
# ---------------------------------------------------------------------------

top-picture: $(TOP_BUILD)/5_place.png

$(TOP_BUILD)/5_place.png: $(TOP_BUILD)/5_place.odb flow/top_picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/5_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	    $(PICTURE_RUN) flow/top_picture.tcl

top-early: $(TOP_BUILD)/5_place.odb
	$(TOP_PIN) signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/5_place.def \
	    --out build/signoff/$(TOP_LEVEL).early
