# ============================================================================
# ilb_cluster.mk: cluster top targets and their tool commands
# ============================================================================

# Included by the Makefile after tools.mk. Every target here builds the top
# whatever LEVEL says, so the environment of each command is set in full.

TOP_LEVEL       := ilb_cluster
TOP_BUILD       ?= build/$(TOP_LEVEL)
TOP_CONFIG      := flow/$(TOP_LEVEL).cfg.tcl
TOP_FUNC_SDC    := constraints/$(TOP_LEVEL).func.sdc
TOP_SHIFT_SDC   := constraints/$(TOP_LEVEL).shift.sdc

# partition database that the top's views are written from
PARTITION_BUILD ?= build/ilb_port_group
PARTITION_DB    ?= $(PARTITION_BUILD)/8_final.odb
PARTITION_VIEWS := $(TOP_BUILD)/partition
PARTITION_LIBS  := $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/ilb_port_group_$(corner).lib)

# the same views with scan_en's arcs, for the top's sign-off
PARTITION_FULL      := $(TOP_BUILD)/partition_full
PARTITION_FULL_LIBS := $(foreach corner,slow typical fast,$(PARTITION_FULL)/ilb_port_group_$(corner).lib)

# each run pinned to its own cores
TOP_CPUS        ?= 0-7
TOP_PIN          = taskset -c $(TOP_CPUS)

# the top's RTL files, as design.json lists them
TOP_RTL_LIST    := $(TOP_BUILD)/rtl_files.f
TOP_RTL_SOURCES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2>/dev/null)

TOP_ENV = LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP_BUILD) FLOW_DIR=flow SDC=$(TOP_FUNC_SDC) \
          RTL_FILES=$(TOP_RTL_LIST) PARTITION_VIEWS=$(PARTITION_VIEWS) THREADS=$(THREADS)
TOP_COMMON := flow/kit.tcl flow/load.tcl $(TOP_CONFIG) $(TOP_FUNC_SDC) $(PARTITION_LIBS)

.PHONY: top-views top-synth top-floorplan top-pdn top-bumps top-scan top-place top-cts \
        top-groute top-route top-final top-gds top-ir top-picture top-early top-routed-checks top-all

top-all: top-gds top-ir top-picture

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# As at the partition, a stage depends on the stamp of its inputs alone, and
# the stamp is rewritten only when an input's content changes.
TOP_STAMPS := $(TOP_BUILD)/top_stamps

top_inputs_synth     = $(TOP_RTL_LIST) $(wildcard $(TOP_RTL_SOURCES)) $(TOP_COMMON) tools/synth.tcl
top_inputs_floorplan = $(TOP_BUILD)/1_synth.v flow/top_floorplan.tcl $(TOP_COMMON) $(PARTITION_VIEWS)/ilb_port_group.lef
top_inputs_pdn       = $(TOP_BUILD)/2_floorplan.odb flow/top_pdn.tcl $(TOP_COMMON)
top_inputs_bumps     = $(TOP_BUILD)/3_pdn.odb scripts/ir_bumps.tcl $(TOP_CONFIG)
top_inputs_scan      = $(TOP_BUILD)/3_pdn.odb flow/scan.tcl $(TOP_COMMON)
top_inputs_place     = $(TOP_BUILD)/4_scan.odb flow/top_place.tcl flow/top_stitch.tcl flow/reports.tcl $(TOP_COMMON) $(TOP_SHIFT_SDC)
top_inputs_cts       = $(TOP_BUILD)/5_place.odb flow/cts.tcl flow/top_clock_balance.tcl flow/reports.tcl tools/tools.mk $(TOP_COMMON)
top_inputs_groute    = $(TOP_BUILD)/6_cts.odb flow/top_global_route.tcl $(TOP_COMMON)
top_inputs_route     = $(TOP_BUILD)/7_1_global.odb flow/top_route.tcl $(TOP_COMMON)
top_inputs_eco       = $(TOP_BUILD)/7_1_routed.odb flow/top_eco_reference.tcl flow/top_eco.tcl flow/top_eco_setup.tcl \
                       flow/top_eco_hold.tcl flow/top_eco_recovery.tcl \
                       flow/reports.tcl $(LAYOUT_ECO_HOOK) $(TOP_COMMON)
top_inputs_final     = $(TOP_BUILD)/7_route.odb flow/top_final.tcl flow/reports.tcl $(TOP_COMMON)
top_inputs_gds       = $(TOP_BUILD)/8_final.def $(PARTITION_BUILD)/8_final.gds scripts/gds_merge.py
top_inputs_ir        = $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/bumps/VDD.vsrc flow/top_ir.tcl $(TOP_COMMON)
top_inputs_views     = $(PARTITION_DB) flow/abstract.tcl constraints/ilb_port_group.func.sdc

TOP_STAGES := synth floorplan pdn bumps scan place cts groute route eco final gds ir views
$(foreach stage,$(TOP_STAGES),$(eval $(TOP_STAMPS)/$(stage).sha256: $$(top_inputs_$(stage))))

$(TOP_STAMPS)/%.sha256: FORCE
	@python3 scripts/stamp.py $@ $(top_inputs_$*)

# ---------------------------------------------------------------------------
# Partition views, one session a corner
# ---------------------------------------------------------------------------

top-views: $(PARTITION_LIBS) $(PARTITION_FULL_LIBS) $(PARTITION_VIEWS)/ilb_port_group.lef

$(PARTITION_VIEWS)/ilb_port_group_%.lib: $(TOP_STAMPS)/views.sha256
	mkdir -p $(TOP_BUILD)/logs
	LEVEL=ilb_port_group FLOW_DIR=flow SDC=constraints/ilb_port_group.func.sdc THREADS=$(THREADS) \
	ABSTRACT_SOURCE=$(PARTITION_DB) ABSTRACT_DIR=$(PARTITION_VIEWS) ABSTRACT_FULL_DIR=$(PARTITION_FULL) \
	ABSTRACT_CORNER=$* $(TOP_PIN) $(LAYOUT_RUN) flow/abstract.tcl 2>&1 | tee $(TOP_BUILD)/logs/0_views_$*.log

# each corner's session writes both views
$(PARTITION_FULL)/ilb_port_group_%.lib: $(PARTITION_VIEWS)/ilb_port_group_%.lib ;

# every corner's session writes the same LEF; the slow one stands for it
$(PARTITION_VIEWS)/ilb_port_group.lef: $(PARTITION_VIEWS)/ilb_port_group_slow.lib

# ---------------------------------------------------------------------------
# Synthesis, the partition as a black box by its views
# ---------------------------------------------------------------------------

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_RTL_LIST): design.json
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha256
	$(TOP_ENV) $(TOP_PIN) $(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-bumps:     $(TOP_BUILD)/bumps/VDD.vsrc
top-scan:      $(TOP_BUILD)/4_scan.odb
top-place:     $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_pdn.log

$(TOP_BUILD)/bumps/VDD.vsrc: $(TOP_STAMPS)/bumps.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) scripts/ir_bumps.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_bumps.log

# the partition's scan swap serves the top too, with the top's exclusions
$(TOP_BUILD)/4_scan.odb: $(TOP_STAMPS)/scan.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/scan.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_scan.log

$(TOP_BUILD)/5_place.odb: $(TOP_STAMPS)/place.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_place.log

# The partition's stages serve the top from here on, with the top's settings.
top-cts:   $(TOP_BUILD)/6_cts.odb
top-groute: $(TOP_BUILD)/7_1_global.odb
top-route: $(TOP_BUILD)/7_route.odb
top-final: $(TOP_BUILD)/8_final.odb
top-gds:   $(TOP_BUILD)/8_final.gds

$(TOP_BUILD)/6_cts.odb: $(TOP_STAMPS)/cts.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_cts.log

$(TOP_BUILD)/7_1_global.odb: $(TOP_STAMPS)/groute.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_global.log

$(TOP_BUILD)/7_1_routed.odb: $(TOP_STAMPS)/route.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_route.log

# repair on extracted parasitics, as an ECO on the routed database, with
# laypnr's own repair command from a hook
export LAYOUT_ECO_HOOK := tools/routed_repair.tcl

# repair on extracted parasitics, as an ECO on the routed database: the FF
# reference registers, rounds at both corners, setup at SS alone, the hold
# gains of slower thresholds at FF, then those swaps and the threshold
# recovery at SS
$(TOP_BUILD)/7_route.odb: $(TOP_STAMPS)/eco.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_eco_reference.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_eco_reference.log
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_eco.log
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_eco_setup.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_eco_setup.log
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_eco_hold.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_eco_hold.log
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_eco_recovery.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_eco_recovery.log

$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def &: $(TOP_STAMPS)/final.sha256
	$(TOP_ENV) $(TOP_PIN) $(LAYOUT_RUN) flow/top_final.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_final.log

# the partitions' own GDS joins the kit's cells; their register files stay empty
$(TOP_BUILD)/8_final.gds: $(TOP_STAMPS)/gds.sha256
	$(GDS_RUN) scripts/gds_merge.py --def $(TOP_BUILD)/8_final.def --top $(TOP_LEVEL) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(KIT_LEFS) $(PARTITION_VIEWS)/ilb_port_group.lef,--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(PARTITION_BUILD)/8_final.gds,--gds $(gds)) \
	    --empty 'fakeregfile_.*' --out $@ 2>&1 | tee $(TOP_BUILD)/logs/8_gds.log

# ---------------------------------------------------------------------------
# Final slack as sign-off times it, one mode and corner a session
# ---------------------------------------------------------------------------

SLACK_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))

.PHONY: top-slack
top-slack: $(foreach run,$(SLACK_RUNS),$(TOP_BUILD)/reports/8_final_slack_$(run).txt)
	@grep -h "^flow slack" $^

$(TOP_BUILD)/reports/8_final_slack_%.txt: $(TOP_BUILD)/8_final.odb flow/top_slack.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	$(TOP_ENV) SLACK_MODE=$(word 1,$(subst _, ,$*)) SLACK_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(TOP_PIN) $(LAYOUT_RUN) flow/top_slack.tcl > $(TOP_BUILD)/logs/8_slack_$*.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/logs/8_slack_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Static IR drop from the bumps, estimated power
# ---------------------------------------------------------------------------

top-ir: $(TOP_BUILD)/reports/ir_VDD.txt

$(TOP_BUILD)/reports/ir_VDD.txt: $(TOP_STAMPS)/ir.sha256
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_PIN) openroad -exit flow/top_ir.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_ir.log

# ---------------------------------------------------------------------------
# Picture and early sign-off
# ---------------------------------------------------------------------------

top-picture: $(TOP_BUILD)/8_final.png

$(TOP_BUILD)/8_final.png: $(TOP_BUILD)/8_final.odb flow/top_picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/8_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	    $(PICTURE_RUN) flow/top_picture.tcl

top-early: $(TOP_BUILD)/5_place.odb
	$(TOP_PIN) signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/5_place.def \
	    --out build/signoff/$(TOP_LEVEL).early

# Sign-off's checks that a routed database without GDS allows. The timing
# audit (clocks, sdc, constrained, exceptions) had not finished after an hour
# at the top (run top-08), so the top's list leaves it out. They read the
# final stage's database: the rows under the partitions, without which the
# placement check stops without a verdict, are only added there.
TOP_ROUTED_CHECKS := placement,macros,grid,routing,size,structure,slack,electrical

top-routed-checks: $(TOP_BUILD)/8_final.odb $(PARTITION_FULL_LIBS)
	$(TOP_PIN) signoff run signoff/$(TOP_LEVEL).toml --only $(TOP_ROUTED_CHECKS) -D layout=8_final -j 8 \
	    --out build/signoff/$(TOP_LEVEL).route

# the whole sign-off of the top, the partition's first
top-signoff: top-gds $(PARTITION_FULL_LIBS)
	$(TOP_PIN) signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP_LEVEL)
