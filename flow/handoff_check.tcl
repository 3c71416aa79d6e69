# ============================================================================
# handoff_check.tcl: hand-off SDC in a plain timer session
# ============================================================================

# Run in sta with the HANDOFF_CHECK_* variables set. Nothing of the sign-off
# helper may be loaded: the constraints must read on the hand-off netlist,
# Liberty and SPEF alone, without an error or a warning.

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

proc finish {} {
    global level mode corner
    if {$::failures} {
        puts "HANDOFF CHECK FAIL $level $mode $corner: $::failures problems"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set level  $::env(HANDOFF_CHECK_LEVEL)
set mode   $::env(HANDOFF_CHECK_MODE)
set corner $::env(HANDOFF_CHECK_CORNER)

set inputs {
    sdc      HANDOFF_CHECK_SDC
    netlist  HANDOFF_CHECK_NETLIST
    spef     HANDOFF_CHECK_SPEF
}
foreach {name variable} $inputs {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    set $name $path
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        fail "missing input $name ($variable = '$path')"
    }
}
set block_libs [expr {[info exists ::env(HANDOFF_CHECK_BLOCKS)] ? $::env(HANDOFF_CHECK_BLOCKS) : ""}]
foreach lib $block_libs {
    if {![file isfile $lib] || [file size $lib] == 0} {
        fail "missing input block Liberty $lib"
    }
}
finish

# ---------------------------------------------------------------------------
# Constraint text
# ---------------------------------------------------------------------------

# The file is not read at all where it would pull in another file.
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
set line_number 0
foreach line [split $sdc_text \n] {
    incr line_number
    if {[string first /opt/signoff $line] >= 0} {
        fail "$sdc line $line_number names /opt/signoff: [string trim $line]"
    }
    if {[regexp {^\s*source\M} $line]} {
        fail "$sdc line $line_number sources another file: [string trim $line]"
    }
}
finish

# ---------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/kit.tcl
foreach lib [concat [kit_cell_libs $corner] $macro_libs $block_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "parasitics: $unannotated drivers unannotated"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

sta::redirect_string_begin
set sdc_failed [catch { read_sdc $sdc } message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
    fail "SDC command failed in $sdc: $message"
}
foreach line [split $sdc_messages \n] {
    if {[regexp {(Warning|Error)} $line]} {
        fail "SDC message: [string trim $line]"
    }
}
finish

# ---------------------------------------------------------------------------
# Timing as read
# ---------------------------------------------------------------------------

# slack for the record only
set_propagated_clock [all_clocks]
# The timer runs a captured command outside this scope: it goes as a string.
foreach side {max min} {
    with_output_to_variable text "report_worst_slack -$side -digits 1"
    set worst($side) [expr {[regexp {worst slack \S+ (\S+)} $text -> value] ? $value : "none"}]
}
with_output_to_variable setup_text { check_setup -verbose }
set unclocked 0
set unconstrained 0
regexp {(\d+) register/latch pins? with no clock} $setup_text -> unclocked
regexp {(\d+) unconstrained endpoints?} $setup_text -> unconstrained

puts "HANDOFF CHECK PASS $level $mode $corner: setup $worst(max) ps, hold $worst(min) ps,\
    $unclocked register clock pins without a clock, $unconstrained unconstrained endpoints"
