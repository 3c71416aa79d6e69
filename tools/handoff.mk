# ============================================================================
# handoff.mk: hand-off views of both levels and their checks
# ============================================================================

# Included by the Makefile after tools.mk. The views come from each level's
# final database as it stands. Nothing here rebuilds a level: a new database
# changes the content stamp of its level, and the next make handoff writes
# that level's views again. Sources that no longer match the stamps of the
# level's own stages (a GDS older than its DEF, a top built on other
# partition views) stop the run instead.

HANDOFF          := build/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_CHECK    := $(HANDOFF)/check
HANDOFF_LEVELS   := ilb_port_group ilb_cluster
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift

# every session pinned to its own cores
HANDOFF_CPUS     ?= 13-14
HANDOFF_THREADS  ?= 2
HANDOFF_PIN       = taskset -c $(HANDOFF_CPUS)

# run that made each final database, named in the constraints' comments
HANDOFF_RUN_ilb_port_group ?=
HANDOFF_RUN_ilb_cluster    ?=

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF)/manifest.txt

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The flows extract slow and fast alone. The kit's rules hold one model, so
# the typical corner takes the slow file unless a typical one exists.
handoff_spef = build/$(1)/8_final_$(if $(filter typical,$(2)),$(if $(wildcard build/$(1)/8_final_typical.spef),typical,slow),$(2)).spef

handoff_inputs = $(addprefix build/$(1)/,8_final.odb 8_final.gds 8_final.v) \
                 $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))) \
                 $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) \
                 flow/kit.tcl flow/load.tcl flow/$(1).cfg.tcl flow/handoff.tcl flow/handoff_arrival.tcl \
                 tools/handoff.mk $(HANDOFF_WORK)/$(1).run

# the cluster's sessions read each partition by its own hand-off views
HANDOFF_BLOCKS_ilb_port_group :=
HANDOFF_BLOCKS_ilb_cluster    := $(HANDOFF)/ilb_port_group/ilb_port_group.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ilb_port_group/ilb_port_group_$(corner).lib)

# stamps of the levels' own stages
HANDOFF_STAMPS_ilb_port_group := build/ilb_port_group/stamps
HANDOFF_STAMPS_ilb_cluster    := build/ilb_cluster/top_stamps

# The final stage must have read the functional constraints as they stand.
# The cluster's final stage must have read the partition views as they stand,
# and those must come from the partition database whose hand-off views the
# cluster's sessions load. The hand-off views carry scan_en's arcs and the
# layout's do not, so the two are tied by the database, not compared.
handoff_same = --same build/$(1)/8_final.odb $(HANDOFF_STAMPS_$(1))/final.sha256 \
                   constraints/$(1).func.sdc constraints/$(1).func.sdc \
               $(if $(HANDOFF_BLOCKS_$(1)),$(foreach corner,$(HANDOFF_CORNERS),\
                   --same build/$(1)/8_final.odb $(HANDOFF_STAMPS_$(1))/final.sha256 \
                   build/$(1)/partition/ilb_port_group_$(corner).lib build/$(1)/partition/ilb_port_group_$(corner).lib) \
                   --same build/$(1)/partition $(HANDOFF_STAMPS_$(1))/views.sha256 \
                   build/ilb_port_group/8_final.odb build/ilb_port_group/8_final.odb)

# The stamp names the databases in its recipe alone, so that make never
# starts a level's own stages from here.
$(HANDOFF)/stamps/ilb_cluster.sha256: $(HANDOFF_BLOCKS_ilb_cluster)
$(HANDOFF)/stamps/%.sha256: $(HANDOFF_WORK)/%.run FORCE
	@python3 scripts/handoff_sources.py $(call handoff_same,$*)
	@python3 scripts/stamp.py $@ $(call handoff_inputs,$*)

.PRECIOUS: $(HANDOFF_WORK)/%.run
$(HANDOFF_WORK)/%.run: FORCE
	@mkdir -p $(@D)
	@echo '$(HANDOFF_RUN_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Views, one session a corner
# ---------------------------------------------------------------------------

handoff_env = LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_DIR=flow SDC=constraints/$(1).func.sdc \
              PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) PARTITION_VIEWS=$(HANDOFF)/ilb_port_group \
              HANDOFF_SOURCE=build/$(1)/8_final.odb HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) \
              HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)

# The GDS must have been merged from the DEF that the final stage wrote with
# the database, which the level's own GDS stamp records.
define handoff_level_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/stamps/$(1).sha256
	mkdir -p $$(@D)
	python3 scripts/handoff_sources.py --current build/$(1)/8_final.gds $(HANDOFF_STAMPS_$(1))/gds.sha256
	cp build/$(1)/8_final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/stamps/$(1).sha256
	mkdir -p $$(@D)
	cp build/$(1)/8_final.v $$@
endef

# the slow session also writes the abstract
define handoff_corner_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF)/$(1)/$(1).lef) &: \
        $(HANDOFF)/stamps/$(1).sha256 $(HANDOFF_BLOCKS_$(1))
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)
	$(call handoff_env,$(1),$(2)) $(if $(filter slow,$(2)),HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef) \
	    $$(HANDOFF_PIN) $$(LAYOUT_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_$(2).views.log

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF)/stamps/$(1).sha256
	mkdir -p $$(@D)
	cp $(call handoff_spef,$(1),$(2)) $$@
endef

# ---------------------------------------------------------------------------
# Constraints, one file a mode and corner
# ---------------------------------------------------------------------------

# The clock arrivals differ by corner (the cluster's clk_core reached its
# mean at 484 ps at slow and 289 ps at fast in run top-10), so each corner
# gets its own numbers.
define handoff_sdc_rules
$(HANDOFF_WORK)/$(1).$(2).$(3).arrival: $(HANDOFF)/stamps/$(1).sha256 $(HANDOFF_BLOCKS_$(1))
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_env,$(1),$(3)) HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_ARRIVAL=$$@ \
	    $$(HANDOFF_PIN) $$(LAYOUT_RUN) flow/handoff_arrival.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1).$(2).$(3).arrival.log

$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).arrival scripts/handoff_sdc.py
	mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --sdc constraints/$(1).$(2).sdc --arrival $$< --corner $(3) \
	    --database build/$(1)/8_final.odb --spef $(call handoff_spef,$(1),$(3)) \
	    --run '$$(HANDOFF_RUN_$(1))' --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_corner_rules,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# each view with the file it was copied or written from
handoff_views = $(HANDOFF)/$(1)/$(1).gds=build/$(1)/8_final.gds \
                $(HANDOFF)/$(1)/$(1).lef=build/$(1)/8_final.odb \
                $(HANDOFF)/$(1)/$(1).v=build/$(1)/8_final.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib=build/$(1)/8_final.odb \
                    $(HANDOFF)/$(1)/$(1)_$(corner).spef=$(call handoff_spef,$(1),$(corner))) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc=constraints/$(1).$(mode).sdc))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

$(HANDOFF)/manifest.txt: $(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(view)))) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ \
	    $(foreach level,$(HANDOFF_LEVELS),--database $(level)=build/$(level)/8_final.odb \
	        --run '$(level)=$(HANDOFF_RUN_$(level))') \
	    $(HANDOFF_VIEWS)

# ---------------------------------------------------------------------------
# Checks in a plain timer
# ---------------------------------------------------------------------------

# One session a level, mode and corner, each its own target, so that make -k
# runs every session whose views exist. A session that stops, times out or
# ends without its PASS line fails.
HANDOFF_CHECK_TIMEOUT ?= 900
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                      $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

handoff_check = HANDOFF_CHECK_LEVEL=$(1) HANDOFF_CHECK_MODE=$(2) HANDOFF_CHECK_CORNER=$(3) HANDOFF_CHECK_SDC=$(4) \
                HANDOFF_CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
                HANDOFF_CHECK_BLOCKS='$(if $(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/ilb_port_group/ilb_port_group_$(3).lib)' \
                PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
                timeout $(HANDOFF_CHECK_TIMEOUT) $(HANDOFF_PIN) sta -no_init -exit flow/handoff_check.tcl

# the views that a session reads
handoff_check_views = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc \
                      $(if $(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/ilb_port_group/ilb_port_group_$(3).lib)

.PHONY: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))

define handoff_check_rules
handoff-check-$(1).$(2).$(3): $(call handoff_check_views,$(1),$(2),$(3)) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; $(call handoff_check,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc) \
	    > $(HANDOFF_CHECK)/$(1).$(2).$(3).log 2>&1 || status=1; \
	grep '^HANDOFF CHECK\|^FAIL' $(HANDOFF_CHECK)/$(1).$(2).$(3).log || status=1; \
	test $$$$status -eq 0 || { echo "HANDOFF CHECK FAIL $(1) $(2) $(3): see $(HANDOFF_CHECK)/$(1).$(2).$(3).log"; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_check_rules,$(level),$(mode),$(corner))))))

# Bad inputs, each of which must fail for its own reason: the committed
# constraints, which source the helper (refused on its name alone); the same
# with the source line removed (at_mean_arrival then is an unknown command);
# a missing SDC; and a GDS stamp whose records match no present file.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

handoff-check-bad: $(call handoff_check_views,ilb_port_group,func,slow) flow/handoff_check.tcl scripts/handoff_sources.py
	mkdir -p $(HANDOFF_BAD)
	! $(call handoff_check,ilb_port_group,func,slow,constraints/ilb_port_group.func.sdc) > $(HANDOFF_BAD)/helper.log 2>&1
	grep '^FAIL' $(HANDOFF_BAD)/helper.log
	grep -q '^FAIL .* names /opt/signoff' $(HANDOFF_BAD)/helper.log
	grep -q '^FAIL .* sources another file' $(HANDOFF_BAD)/helper.log
	grep -v '/opt/signoff' constraints/ilb_port_group.func.sdc > $(HANDOFF_BAD)/unsourced.sdc
	! $(call handoff_check,ilb_port_group,func,slow,$(HANDOFF_BAD)/unsourced.sdc) > $(HANDOFF_BAD)/unsourced.log 2>&1
	grep '^FAIL' $(HANDOFF_BAD)/unsourced.log
	grep -q '^FAIL SDC command failed .*at_mean_arrival' $(HANDOFF_BAD)/unsourced.log
	! $(call handoff_check,ilb_port_group,func,slow,$(HANDOFF_BAD)/missing.sdc) > $(HANDOFF_BAD)/missing.log 2>&1
	grep '^FAIL' $(HANDOFF_BAD)/missing.log
	grep -q '^FAIL missing input sdc' $(HANDOFF_BAD)/missing.log
	sed 's/^[0-9a-f]\{64\}/0000000000000000000000000000000000000000000000000000000000000000/' \
	    $(HANDOFF_STAMPS_ilb_port_group)/gds.sha256 > $(HANDOFF_BAD)/gds.sha256
	! python3 scripts/handoff_sources.py --current build/ilb_port_group/8_final.gds $(HANDOFF_BAD)/gds.sha256 \
	    > $(HANDOFF_BAD)/sources.log 2>&1
	cat $(HANDOFF_BAD)/sources.log
	grep -q '^handoff_sources: FAIL build/ilb_port_group/8_final.gds was not made from the present build/ilb_port_group/8_final.def' \
	    $(HANDOFF_BAD)/sources.log
	@echo "HANDOFF CHECK BAD INPUTS FAILED AS EXPECTED"
