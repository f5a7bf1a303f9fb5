# Static IR drop of one level in scan shift, for check_ir_shift.py

# Router hooks
# OpenROAD's read_vcd takes a whole dump, and the part to read comes from the hook file that
# ROUTER_HOOKS names. Without that hook the run stops, because the whole dump gives a false figure.
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}
if {[info commands dump_window_options] eq ""} {
    error "ir_shift: no hook dump_window_options, so the unload cannot be read alone"
}

set supply $::env(SUPPLY)
set report_file $::env(REPORT)
set work [file rootname $report_file]

# Views at one corner
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Layout and wires
read_db $::env(DB)
read_spef $::env(SPEF)
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# Shift constraints
# The port budgets count from the tree's mean arrival, so the tree is marked as built. The clocks
# are then removed, because the timer gives a clock pin two edges in every period of its clock,
# whatever the dump says. In the unit each group shifts on every third scan_clk pulse, so a
# lane's clock pins would count three times over.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
delete_clock [all_clocks]

# Shift window of the dump
# The bench dumps only the unload, between $dumpon and its last $dumpoff, and marks the rest
# unknown. Reading the whole file would spread the unload's toggles over the load and capture.
set vcd $::env(VCD)
if {[catch {exec grep -B1 {^\$dumpo} $vcd} marks]} {
    error "ir_shift: no \$dumpon or \$dumpoff in $vcd"
}
set begin ""
set end ""
set time ""
foreach line [split $marks "\n"] {
    if {[regexp {^#([0-9]+)$} $line -> time]} continue
    if {$line eq "\$dumpon" && $time ne ""} {
        set begin $time
        set end ""
    } elseif {$line eq "\$dumpoff" && $begin ne "" && $time ne "" && $time > $begin} {
        set end $time
    }
    set time ""
}
if {$begin eq "" || $end eq ""} {
    error "ir_shift: no unload window in $vcd"
}

set input [open $vcd]
set step_ns ""
while {$step_ns eq "" && [gets $input line] >= 0} {
    if {[regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)} $line -> count unit]} {
        set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
    }
}
close $input
if {$step_ns eq ""} {
    error "ir_shift: no time scale in $vcd"
}

# Activity and power
read_vcd -scope $::env(SCOPE) {*}[dump_window_options $begin [expr {$end - 1}]] $vcd
report_power
set power_mw [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]

set lines [list "level $::env(LEVEL)" "database $::env(DB)" \
    [format "activity %s scope %s from %.1f to %.1f ns" $vcd $::env(SCOPE) [expr {$begin * $step_ns}] \
        [expr {$end * $step_ns}]] \
    "corner $::env(CORNER) supply $supply" \
    [format "power_mw %.3f" $power_mw]]

# Blocks
# A hardened block has no power in its timing view. Each copy gets the total of its own analysis
# under its activity in this level's dump, which the tool draws through the block's supply pins.
set block_reports [dict create {*}$::env(BLOCK_REPORTS)]
set total_mw $power_mw
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    set name [$inst getName]
    if {![dict exists $block_reports $name]} {
        error "ir_shift: no power for block $name"
    }
    set block_mw ""
    set input [open [dict get $block_reports $name]]
    foreach line [split [read $input] "\n"] {
        regexp {^power_mw ([0-9.eE+-]+)$} $line -> block_mw
    }
    close $input
    if {$block_mw eq ""} {
        error "ir_shift: no power_mw in [dict get $block_reports $name]"
    }

    # The timer gives each copy the switching power of this level's nets that the block drives,
    # and set_pdnsim_inst_power replaces that figure in place of adding to it. Both are set, or
    # the solver draws less than total_mw.
    set outputs_mw [expr {1000.0 * [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
    set_pdnsim_inst_power -inst $name -power [expr {($block_mw + $outputs_mw) / 1000.0}]
    set total_mw [expr {$total_mw + $block_mw}]
    lappend lines [format "block %s %.3f outputs %.3f" $name $block_mw $outputs_mw]
    dict unset block_reports $name
}
if {[dict size $block_reports]} {
    error "ir_shift: no block [join [dict keys $block_reports] {, }] in the layout"
}
lappend lines [format "total_mw %.3f" $total_mw]

# Supply sources
# Without a tap file the level is fed at its own supply pins, as its parent feeds it. A tap must
# lie on a wire of its net on the named layer, and is modelled as a square of that wire's width.
set taps {}
if {$::env(TAPS) ne ""} {
    set input [open $::env(TAPS)]
    set taps [split [string trim [read $input]] "\n"]
    close $input
}

foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set sources {}
    set boxes {}

    if {[llength $taps]} {
        set vsrc $work.$net.vsrc
        set source_file [open $vsrc w]
        foreach tap $taps {
            lassign $tap tap_net layer x y
            if {$tap_net ne $net} continue
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            set width 0
            foreach swire [[$design findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
                    set width [expr {min([$box getDX], [$box getDY])}]
                }
            }
            if {$width == 0} {
                error "ir_shift: tap $tap is on no $layer wire of $net"
            }
            puts $source_file [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {double($width) / $dbu}] $volts]
            lappend sources "$layer $x $y"
            lappend boxes [list $layer [expr {$x - $width / 2.0 / $dbu}] [expr {$y - $width / 2.0 / $dbu}] \
                [expr {$x + $width / 2.0 / $dbu}] [expr {$y + $width / 2.0 / $dbu}]]
        }
        close $source_file
        if {![llength $sources]} {
            error "ir_shift: no tap of $net in $::env(TAPS)"
        }
        lappend lines "sources $net taps [llength $sources]: [join $sources {, }]"
        set feed [list -vsrc $vsrc -enable_em -em_outfile $work.$net.current.csv]
    } else {
        set layers {}
        set shapes 0
        foreach bterm [[$design findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                    incr shapes
                }
            }
        }
        if {!$shapes} {
            error "ir_shift: $net has no supply pins"
        }
        lappend lines "sources $net pins $shapes on [join [dict keys $layers] {, }]"
        set feed {}
    }

    # Drop
    with_output_to_variable text {
        analyze_power_grid -net $net {*}$feed -voltage_file $work.$net.voltage.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop: *([0-9.eE+-]+) V} $text -> drop]} {
        error "ir_shift: no worst drop for $net"
    }

    # Tap nodes and currents
    # A tap whose square holds no node of the solver's network feeds nothing, and the solver does
    # not say so. The solver holds every node in a square at the tap's voltage, so what a tap feeds
    # is the current of the wire pieces that cross its square's edge. Nodes on the edge are inside
    # too, so the test allows a database unit for the rounding of the file's coordinates.
    if {[llength $boxes]} {
        set fed {}
        set feed_ma 0.0
        set input [open $work.$net.current.csv]
        gets $input
        while {[gets $input line] >= 0} {
            lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
            foreach box $boxes {
                lassign $box box_layer left bottom right top
                set inside0 [expr {$layer0 eq $box_layer && $x0 >= $left - 0.001 && $x0 <= $right + 0.001 \
                    && $y0 >= $bottom - 0.001 && $y0 <= $top + 0.001}]
                set inside1 [expr {$layer1 eq $box_layer && $x1 >= $left - 0.001 && $x1 <= $right + 0.001 \
                    && $y1 >= $bottom - 0.001 && $y1 <= $top + 0.001}]
                if {$inside0 || $inside1} {
                    dict set fed $box 1
                }
                if {$inside0 != $inside1} {
                    set feed_ma [expr {$feed_ma + 1000.0 * abs($current)}]
                }
            }
        }
        close $input
        foreach box $boxes source $sources {
            if {![dict exists $fed $box]} {
                error "ir_shift: the tap at $source holds no node of the $net network"
            }
        }
        lappend lines [format "feed %s %.3f mA from %d taps" $net $feed_ma [llength $boxes]]
    }

    # Worst pin
    # The solver prints its worst drop to three digits, and the pin file has microvolts, so the
    # larger of the two is taken.
    set worst ""
    set input [open $work.$net.voltage.csv]
    gets $input
    while {[gets $input line] >= 0} {
        set fields [split $line ,]
        set pin_drop [expr {abs($volts - [lindex $fields end])}]
        if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
            set worst [list $pin_drop {*}[lrange $fields 0 1] {*}[lrange $fields 3 4]]
        }
    }
    close $input
    if {$worst eq ""} {
        error "ir_shift: no pin on $net"
    }
    set drop [expr {max($drop, [lindex $worst 0])}]
    lappend lines [format "drop %s %.6f V %.3f %% at %s/%s (%s, %s)" $net $drop [expr {100.0 * $drop / $supply}] \
        {*}[lrange $worst 1 end]]
}

# The report is written whole, so that a run that stops leaves none.
set output [open $report_file.part w]
puts $output [join $lines "\n"]
puts $output "end"
close $output
file rename -force $report_file.part $report_file
