# ============================================================================
# scan.tcl: swap flip-flops for their scan twins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/3_pdn.odb
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ---------------------------------------------------------------------------
# Swap: same name, same nets, SE on scan_en, SI open until stitching
# ---------------------------------------------------------------------------

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master -> kind flavour]} continue
    set name [$inst getName]
    set excluded [lmap pattern $scan_exclude { string match $pattern $name }]
    if {1 in $excluded} {
        incr kept
        continue
    }
    if {![info exists scan_twin($kind)]} {
        error "scan: $name ($master) has no scan twin"
    }
    set twin [$db findMaster $scan_twin($kind)_ASAP7_75t_$flavour]

    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept left out of the chains"

global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

write_db $build_dir/4_scan.odb
