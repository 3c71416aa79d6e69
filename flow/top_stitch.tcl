# ============================================================================
# top_stitch.tcl: lockup latch places and the top's own chains
# ============================================================================

# Sourced by top_place.tcl on the globally placed design.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Lockup latches between partitions, chains 0 to 3
# ---------------------------------------------------------------------------

# The RTL puts a latch on each hop of chains 0 to 3 from one partition to the
# next; each stands between the two partitions' scan pins, just above the row.
set latches 0
for {set chain 0} {$chain < $partition_chains} {incr chain} {
    for {set index 1} {$index < $partition_count} {incr index} {
        set sink [[$block findInst $partition_prefix$index] findITerm "scan_in\[$chain\]"]
        set latch {}
        foreach iterm [[$sink getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set latch [$iterm getInst] }
        }
        if {$latch eq "" || ![string match DLL* [[$latch getMaster] getName]]} {
            error "stitch: no lockup latch drives $partition_prefix$index/scan_in\[$chain\]"
        }
        set source [[$block findInst $partition_prefix[expr {$index - 1}]] findITerm "scan_out\[$chain\]"]
        set x [expr {([[$source getBBox] xMin] + [[$sink getBBox] xMin]) / 2}]
        set y [expr {[[$sink getBBox] yMax] + round(2 * $partition_halo * $dbu)}]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr latches
    }
}
puts "stitch: $latches lockup latches placed"

# ---------------------------------------------------------------------------
# The top's flip-flops by clock
# ---------------------------------------------------------------------------

# clk_cfg reaches its flip-flops directly or through buffers, inverters and
# clock gates
set cfg_nets [list [[$block findBTerm clk_cfg] getNet]]
set cfg_flops {}
for {set at 0} {$at < [llength $cfg_nets]} {incr at} {
    foreach iterm [[lindex $cfg_nets $at] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend cfg_flops $inst
        } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend cfg_nets [$output getNet]
                }
            }
        }
    }
}

set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$inst in $cfg_flops} continue
    lappend core_flops [list {*}[centre $inst] $inst]
}

# ---------------------------------------------------------------------------
# Chain order: clk_core flip-flops in west-to-east strips, each run south
# down its west half and north up its east half; clk_cfg flip-flops alone
# ---------------------------------------------------------------------------

set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
set strips [llength $core_chains]
set strip 0
foreach chain $core_chains {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $core_flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set up   [lsort -integer -increasing -index 1 [lrange $members $middle end]]
    set order($chain) [lmap entry [concat $down $up] { lindex $entry 2 }]
    incr strip
}

set cfg_entries [lmap inst $cfg_flops { list {*}[centre $inst] $inst }]
set order($cfg_chain) [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $cfg_entries]] { lindex $entry 2 }]

# ---------------------------------------------------------------------------
# Scan outputs: free them from the ties of the RTL
# ---------------------------------------------------------------------------

set own_chains [concat $core_chains $cfg_chain]
foreach chain $own_chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old eq "NULL"} continue
    $port disconnect
    # a tie cell or buffer that drove only the port goes with it
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set driver [[lindex $iterms 0] getInst]
        if {[regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
}

# ---------------------------------------------------------------------------
# Stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
# ---------------------------------------------------------------------------

set chain_report [open $build_dir/reports/scan_chains.txt w]
foreach chain $own_chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $previous
        }
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts $chain_report "chain $chain [llength $order($chain)] [lmap inst $order($chain) { $inst getName }]"
    puts "stitch: chain $chain holds [llength $order($chain)] flip-flops"
}
close $chain_report
