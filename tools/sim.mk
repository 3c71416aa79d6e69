# ============================================================================
# sim.mk: scan shift and reset simulations
# ============================================================================

# Included by the Makefile after tools.mk. LEVEL selects the netlist of the
# scan shift run; the reset run is on the cluster RTL whatever LEVEL says.

SIM_TOOL        := poppy
SIM_RUN          = $(SIM_TOOL) sim --threads 4
SIM_SEED        ?= 1
SIM_BUILD       := build/v1

.PHONY: scan-shift scan-shift-bad scan-netlists reset-x reset-x-bad

# ---------------------------------------------------------------------------
# Netlists from the latest layout of each level
# ---------------------------------------------------------------------------

# the last stage that a level has reached
latest_layout    = $(firstword $(foreach stage,8_final 7_route 6_cts 5_place,$(wildcard build/$(1)/$(stage).odb)))

PARTITION_LAYOUT ?= $(call latest_layout,ilb_port_group)
CLUSTER_LAYOUT   ?= $(call latest_layout,ilb_cluster)

$(SIM_BUILD)/ilb_port_group.v: $(PARTITION_LAYOUT)
$(SIM_BUILD)/ilb_cluster.v: $(CLUSTER_LAYOUT)

$(SIM_BUILD)/%.v:
	@test -n "$^" || { echo "SCAN FAIL no layout of $* to take a netlist from"; exit 1; }
	mkdir -p $(SIM_BUILD)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(firstword $^)) $(abspath $@) > $(SIM_BUILD)/write_$*.tcl
	$(LAYOUT_RUN) -threads 4 $(SIM_BUILD)/write_$*.tcl > $(SIM_BUILD)/write_$*.log 2>&1 || \
	    { tail -20 $(SIM_BUILD)/write_$*.log; exit 1; }

# the flow's own final netlist where a level has one
level_netlist    = $(or $(wildcard build/$(1)/8_final.v),$(SIM_BUILD)/$(1).v)

scan-netlists: $(call level_netlist,ilb_port_group) $(if $(CLUSTER_LAYOUT),$(call level_netlist,ilb_cluster))

# ---------------------------------------------------------------------------
# Scan shift: every chain at the shift period, from an unknown state
# ---------------------------------------------------------------------------

SCAN_CHAINS_ilb_port_group   := 4
SCAN_CHAINS_ilb_cluster      := 8
SCAN_NETLISTS_ilb_port_group := $(call level_netlist,ilb_port_group)
SCAN_NETLISTS_ilb_cluster    := $(call level_netlist,ilb_cluster) $(call level_netlist,ilb_port_group)
SCAN_DEFINES_ilb_cluster     := +define+SCAN_CLUSTER
SCAN_CUT_CHAIN               ?= 1

SCAN_PREPARE = python3 scripts/scan_shift.py --top $(LEVEL) --chains $(SCAN_CHAINS_$(LEVEL)) \
               $(foreach netlist,$(SCAN_NETLISTS_$(LEVEL)),--netlist $(netlist))
SCAN_SIM     = $(SIM_RUN) -nospecify $(SCAN_DEFINES_$(LEVEL)) --top scan_shift_tb --seed $(SIM_SEED) -f

scan-shift: $(SCAN_NETLISTS_$(LEVEL))
	$(SCAN_PREPARE) --out $(SIM_BUILD)/scan/$(LEVEL)
	$(SCAN_SIM) $(SIM_BUILD)/scan/$(LEVEL)/files.f 2>&1 | tee $(SIM_BUILD)/scan/$(LEVEL)/sim.log
	grep -q "^SCAN PASS $(SCAN_CHAINS_$(LEVEL)) chains" $(SIM_BUILD)/scan/$(LEVEL)/sim.log

# one chain cut in a netlist copy: that chain must fail and the others pass
scan-shift-bad: $(SCAN_NETLISTS_$(LEVEL))
	$(SCAN_PREPARE) --out $(SIM_BUILD)/scan/$(LEVEL).cut --cut $(SCAN_CUT_CHAIN)
	! $(SCAN_SIM) $(SIM_BUILD)/scan/$(LEVEL).cut/files.f > $(SIM_BUILD)/scan/$(LEVEL).cut/sim.log 2>&1
	grep "^SCAN" $(SIM_BUILD)/scan/$(LEVEL).cut/sim.log
	test "$$(grep -c '^SCAN FAIL chain' $(SIM_BUILD)/scan/$(LEVEL).cut/sim.log)" = 1
	grep -q "^SCAN FAIL chain $(SCAN_CUT_CHAIN) " $(SIM_BUILD)/scan/$(LEVEL).cut/sim.log
	@echo "SCAN BAD INPUT FAILED AS EXPECTED"

# ---------------------------------------------------------------------------
# Four-state reset of the cluster RTL
# ---------------------------------------------------------------------------

RESET_SIM = $(SIM_RUN) --top reset_x_tb --seed $(SIM_SEED) -f

reset-x:
	RESET_SIM="$(RESET_SIM)" BUILD_DIR=$(abspath $(SIM_BUILD)) bash scripts/reset_x.sh good

reset-x-bad:
	RESET_SIM="$(RESET_SIM)" BUILD_DIR=$(abspath $(SIM_BUILD)) bash scripts/reset_x.sh bad

# ---------------------------------------------------------------------------
# Power from gate-level activity: top and partitions at full, partial and idle load
# ---------------------------------------------------------------------------

# One simulator thread a run, because the runs go side by side.
POWER_BUILD       ?= build/pw
POWER_JOBS        ?= 3
POWER_CYCLES      ?= 1024
POWER_SIM          = $(SIM_TOOL) sim --threads 1 -nospecify --timescale 1ns/1ps
POWER_PARTITION   ?= build/ilb_port_group
POWER_TOP         ?= build/ilb_cluster
POWER_RATIOS       = python3 scripts/power_ratios.py --simulator "$(POWER_SIM)" \
                     --netlist $(POWER_PARTITION)/8_final.v --def $(POWER_PARTITION)/8_final.def \
                     --spef $(POWER_PARTITION)/8_final_slow.spef \
                     --top-netlist $(POWER_TOP)/8_final.v --top-def $(POWER_TOP)/8_final.def \
                     --top-spef $(POWER_TOP)/8_final_slow.spef \
                     --top-lib $(POWER_TOP)/partition/ilb_port_group_typical.lib \
                     --top-lef $(POWER_TOP)/partition/ilb_port_group.lef \
                     --jobs $(POWER_JOBS) --window-cycles $(POWER_CYCLES)

.PHONY: power power-bad power-bad-activity power-bad-switching power-enables

# The top's views are no prerequisites, so that a power run never starts
# the top's layout. The script fails where one is missing.
power: $(POWER_PARTITION)/8_final.v $(POWER_PARTITION)/8_final.def $(POWER_PARTITION)/8_final_slow.spef
	mkdir -p $(POWER_BUILD)
	$(POWER_RATIOS) --work $(POWER_BUILD)/ratios 2>&1 | tee $(POWER_BUILD)/power.log

# the same sessions, each also summing its cells by unit
.PHONY: power-units
power-units: $(POWER_PARTITION)/8_final.v $(POWER_PARTITION)/8_final.def $(POWER_PARTITION)/8_final_slow.spef
	mkdir -p $(POWER_BUILD)/units
	python3 scripts/cells_by_unit.py --map $(POWER_BUILD)/units/ilb_port_group.units $(POWER_PARTITION)/8_final.v
	python3 scripts/cells_by_unit.py --map $(POWER_BUILD)/units/ilb_cluster.units $(POWER_TOP)/8_final.v
	POWER_UNITS=$(abspath $(POWER_BUILD)/units) $(POWER_RATIOS) --work $(POWER_BUILD)/ratios 2>&1 | tee $(POWER_BUILD)/power.log
	python3 scripts/power_units.py --work $(POWER_BUILD)/ratios | tee $(POWER_BUILD)/units.txt

# the idle window taken from a run that has none: the check must fail
power-bad: $(POWER_PARTITION)/8_final.v
	mkdir -p $(POWER_BUILD)
	! $(POWER_RATIOS) --work $(POWER_BUILD)/ratios_bad --run "idle=full_load +seed=1" \
	    > $(POWER_BUILD)/power_bad.log 2>&1
	cat $(POWER_BUILD)/power_bad.log
	grep -q "^POWER FAIL: the run prints no FIGURE idle_start_ns" $(POWER_BUILD)/power_bad.log
	@echo "POWER BAD INPUT FAILED AS EXPECTED"

# the block views read as given, so that the timer skips the pins behind
# their outputs: the check must fail
power-bad-activity: $(POWER_PARTITION)/8_final.v
	mkdir -p $(POWER_BUILD)
	! POWER_VIEWS_AS_GIVEN=1 $(POWER_RATIOS) --work $(POWER_BUILD)/ratios_bad_activity \
	    > $(POWER_BUILD)/power_bad_activity.log 2>&1
	grep "without activity" $(POWER_BUILD)/power_bad_activity.log | head -4
	grep -q "^POWER FAIL: .* cell pins without activity" $(POWER_BUILD)/power_bad_activity.log
	@echo "POWER BAD ACTIVITY FAILED AS EXPECTED"

# the block views read without a supply, so that the nets their outputs drive
# switch at 0 V: the check must fail
power-bad-switching: $(POWER_PARTITION)/8_final.v
	mkdir -p $(POWER_BUILD)
	! POWER_BLOCK_SUPPLY_AS_GIVEN=1 $(POWER_RATIOS) --work $(POWER_BUILD)/ratios_bad_switching \
	    > $(POWER_BUILD)/power_bad_switching.log 2>&1
	grep "^POWER FAIL" $(POWER_BUILD)/power_bad_switching.log
	grep -q "^POWER FAIL: .* blocks (.*) switch .* mW where their load and activity give" \
	    $(POWER_BUILD)/power_bad_switching.log
	@echo "POWER BAD SWITCHING FAILED AS EXPECTED"

# register file enables against their accesses, cluster RTL
power-enables:
	python3 tests/power/sram_enables.py --simulator "$(POWER_SIM)" --work $(POWER_BUILD)/enables
