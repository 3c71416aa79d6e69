# ============================================================================
# stitch.tcl: scan chains by location after global placement
# ============================================================================

# Sourced by place.tcl on the globally placed design.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flip-flops and their places
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
if {![llength $flops]} {
    error "stitch: no scan flip-flops"
}

# ---------------------------------------------------------------------------
# Chains: equal shares in west-to-east strips. Each chain runs south down
# the west half of its strip and back north up the east half, so that it
# starts and ends near the scan pins on the north edge.
# ---------------------------------------------------------------------------

set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set up   [lsort -integer -increasing -index 1 [lrange $strip $middle end]]
    set order($chain) [lmap entry [concat $down $up] { lindex $entry 2 }]
}

# ---------------------------------------------------------------------------
# Scan ports: free them from whatever synthesis tied to them
# ---------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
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
}

# ---------------------------------------------------------------------------
# Stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
# ---------------------------------------------------------------------------

set chain_report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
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
