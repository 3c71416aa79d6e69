# ============================================================================
# flat_timing.tcl: flat timing of the top and its partitions
# ============================================================================

# One session a mode and corner, as sign-off times a level. Run in sta with
# FLAT_MODE, FLAT_CORNER and the FLAT_* files set (see runs/flat_timing.rst).

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set inputs {
    top_netlist        FLAT_TOP_NETLIST
    partition_netlist  FLAT_PARTITION_NETLIST
    top_spef           FLAT_TOP_SPEF
    partition_spef     FLAT_PARTITION_SPEF
    sdc                FLAT_SDC
    top_config         FLAT_TOP_CONFIG
}
# Without netlists or constraints nothing can be timed. A missing SPEF fails
# the run too, but the rest is still timed to show what else is wrong.
foreach {name variable} $inputs {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    set $name $path
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        fail "missing input $name ($variable = '$path')"
        set $name ""
    }
}
foreach name {top_netlist partition_netlist sdc top_config} {
    if {[set $name] eq ""} {
        puts "FLAT $mode $corner FAIL: inputs missing"
        exit 1
    }
}

set partition_module ilb_port_group
set config_text [read [open $top_config]]
if {![regexp -line {^\s*set\s+partition_count\s+(\d+)} $config_text -> partition_count]} {
    puts "FLAT $mode $corner FAIL: no partition_count in $top_config"
    exit 1
}

# ---------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ---------------------------------------------------------------------------

source [file dirname [info script]]/../flow/kit.tcl
foreach lib [concat [kit_cell_libs $corner] $macro_libs] {
    read_liberty $lib
}

read_verilog $partition_netlist
read_verilog $top_netlist
link_design ilb_cluster

# every partition instance must resolve to the partition's netlist
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition_module} {
        lappend partitions [get_full_name $cell]
        if {![get_property $cell is_hierarchical]} {
            fail "[get_full_name $cell] is a black box, not the partition's netlist"
        }
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $partition_count} {
    fail "[llength $partitions] instances of $partition_module, the top's settings say $partition_count"
}

if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$partition_spef ne ""} {
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}

with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "parasitics: $unannotated drivers unannotated"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC counts port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
set SIGNOFF_MODE   $mode
set SIGNOFF_CORNER $corner
sta::redirect_string_begin
set sdc_failed [catch { read_sdc $sdc } message]
set sdc_messages [sta::redirect_string_end]
if {$sdc_failed} {
    puts $sdc_messages
    fail "SDC on the flat netlist: $message"
    puts "FLAT $mode $corner FAIL: constraints not read"
    exit 1
}
set_propagated_clock [all_clocks]

# Sign-off reads the SDC on the flat layout: every name must match there.
foreach line [split $sdc_messages "\n"] {
    if {[regexp {(Warning|Error)} $line]} {
        fail "SDC on the flat netlist: [string trim $line]"
    }
}

with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -regexp [split $setup_text "\n"] {^Warning|no clock|unconstrained|loop}]
foreach line [lrange $setup_lines 0 19] {
    puts "check_setup: $line"
}
if {[regexp {(\d+) register/latch pins? with no clock} $setup_text -> unclocked] && $unclocked > 0} {
    fail "$unclocked register clock pins without a clock"
}

# ---------------------------------------------------------------------------
# Worst slack by level
# ---------------------------------------------------------------------------

# A pin belongs to the partition instance that its name starts with, or else to the top.
proc level_of {pin} {
    set name [get_full_name $pin]
    foreach instance $::partitions {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

set path_count 4000
set summary {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set worst_ps [sta::time_sta_ui $worst]
    set total_ps [sta::time_sta_ui $total]

    array unset by_kind
    foreach end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set from [level_of [get_property $end startpoint]]
        set to   [level_of [get_property $end endpoint]]
        if {$from eq "top" && $to eq "top"} {
            set kind top
        } elseif {$from eq $to} {
            set kind partition
        } else {
            set kind across
        }
        set slack [get_property $end slack]
        if {![info exists by_kind($kind)] || $slack < $by_kind($kind)} {
            set by_kind($kind) $slack
        }
    }

    set line [format "%-6s %-5s %-5s worst %9.1f ps  tns %10.1f ps" $mode $corner $check $worst_ps $total_ps]
    foreach kind {partition across top} {
        if {[info exists by_kind($kind)]} {
            append line [format "  %s %8.1f" $kind $by_kind($kind)]
        } else {
            append line "  $kind      n/a"
        }
    }
    puts "FLAT $line"
    lappend summary $line
    if {$worst_ps < 0} {
        fail "$check slack $worst_ps ps in $mode at $corner"
    }

    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/flat_${mode}_${corner}_${check}.txt
}

# ---------------------------------------------------------------------------
# Scan enable, shift mode
# ---------------------------------------------------------------------------

# pin to every SE pin and test enable of the die
if {$mode eq "shift"} {
    source [file dirname [info script]]/scan_enable.tcl
    if {[catch { scan_enable_report $reports/flat_${mode}_${corner}_scan_en.txt } enable]} {
        fail $enable
    } else {
        lassign $enable enable_setup enable_hold enable_settle enable_ends enable_last
        set line [format "%-6s %-5s scan_en setup %9.1f ps  hold %9.1f ps  settle %7.1f ps to %s (%d endpoints)" \
            $mode $corner $enable_setup $enable_hold $enable_settle $enable_last $enable_ends]
        puts "FLAT $line"
        lappend summary $line
        if {$enable_setup < 0 || $enable_hold < 0} {
            fail "scan_en slack in $mode at $corner"
        }
    }
}

# ---------------------------------------------------------------------------
# Clock tree across the levels
# ---------------------------------------------------------------------------

if {[info exists ::env(FLAT_CLOCK_REPORT)] && $::env(FLAT_CLOCK_REPORT)} {
    source [file dirname [info script]]/clock_report.tcl
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary_file [open $reports/flat_${mode}_${corner}.txt w]
puts $summary_file "flat $mode $corner: $result"
puts $summary_file "top netlist        $top_netlist"
puts $summary_file "partition netlist  $partition_netlist"
puts $summary_file "top SPEF           $top_spef"
puts $summary_file "partition SPEF     $partition_spef (read for [llength $partitions] instances)"
puts $summary_file "SDC                $sdc"
puts $summary_file "unannotated        $unannotated drivers"
puts $summary_file [join $summary "\n"]
puts $summary_file [join [lmap text $failures { string cat "FAIL " $text }] "\n"]
close $summary_file

puts "FLAT $mode $corner $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
