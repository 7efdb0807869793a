# Clock tree

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
load_corner_stage 8_detail_place
read_checked_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5 and keep trunks there
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc place_at {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# Put each unit's clock gate at its tap, the middle of the registers and macros it clocks
# The tree builder then feeds the gates from the mc_clk trunk and balances their subtrees against each other.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $clock_gate_pattern [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] || [$iterm isClocked] ? [$iterm getInst] : [continue]}
    }]
    lassign [centre $loads] x y
    place_at $inst $x $y
    puts [format "flow: %-24s tap at %7.2f %7.2f for %d loads" [$inst getName] $x $y [llength $loads]]
}
detailed_placement

# Take the SRAM clock pins off the clock nets
# The tree builder would put them on a macro tree of their own, apart from the registers they exchange data with.
# Where they stay on, the tree balances them with the registers that launch into them.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $macro_clocks_in_tree} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "flow: [llength $macro_clocks] macro clock pins set aside"

# Take the lane capture registers off the lane clocks
set captures {}
foreach lane {0 1} {
    set pattern [format $lane_capture_pattern $lane]
    set flops [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
    }]
    if {![llength $flops]} { error "flow: no capture registers match $pattern" }
    set lane_net [[$block findBTerm lane${lane}_clk] getNet]
    foreach flop $flops { [$flop findITerm CLK] disconnect }
    dict set captures $lane [list $lane_net $flops]
    puts "flow: lane $lane has [llength $flops] capture registers"
}

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Find the nets behind a gate that reach registers
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$iterm isClocked]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $current }
    }
    return $leaves
}

# Hang each SRAM on the register tree behind its own gate
# Each macro gets a copy of the leaf buffer nearest its clock pins, driven from that leaf's own input, so it is clocked with its registers.
set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_gate [[$iterm getInst] getName] $net
}
dict for {name pins} $macro_pins {
    set net [dict get $macro_gate $name]
    lassign [[lindex $pins 0] getAvgXY] found px py
    set best ""
    set distance Inf
    foreach leaf [leaf_nets $net] {
        foreach load [$leaf getITerms] {
            if {![$load isClocked] || [[[$load getInst] getMaster] isBlock]} continue
            lassign [$load getAvgXY] found lx ly
            set gap [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$gap < $distance} {
                set distance $gap
                set best $leaf
            }
        }
    }
    if {$best eq ""} { error "flow: no leaf net behind [$net getName] for $name" }
    set leaf_buffer [[$best getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} { error "flow: [$best getName] has no leaf buffer to copy for $name" }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer_name "[string map {. _ \\ {} [ _ ] _} $name]_clock"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $pins { $iterm connect $buffer_net }
    place_at $buffer [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]
    puts [format "flow: %s clocked by %s beside %s, %.1f um from its nearest register" \
        $name $buffer_name [$leaf_buffer getName] [ord::dbu_to_microns $distance]]
}

# Tap the egress branch at the mean arrival of mc_clk
# The write port's budgets count from the mean arrival, so an egress branch that arrives early takes its
# difference from wr_ready's paths. A clock buffer ahead of the gate delays the branch where that helps.
if {[info exists egress_clock_gate]} {
    estimate_parasitics -placement
    proc branch_means {gate_name} {
        set all {}
        set branch {}
        set gate [[ord::get_db_block] findInst $gate_name]
        set gated [[$gate findITerm GCLK] getNet]
        foreach pin [all_registers -clock mc_clk -clock_pins] {
            set ref [get_property [get_property $pin instance] ref_name]
            if {[string match ICG* $ref] || [string match fake* $ref]} continue
            lassign [arrival_at $pin slow] early late
            if {$early eq "Inf"} continue
            lappend all [expr {($early + $late) / 2.0}]
        }
        set pending [list $gated]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend pending [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
                } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
                    lassign [arrival_at [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow] early late
                    if {$early ne "Inf"} { lappend branch [expr {($early + $late) / 2.0}] }
                }
            }
        }
        list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}]
    }
    lassign [branch_means $egress_clock_gate] mean branch
    puts [format "flow: %s registers at %.1f ps against the mc_clk mean of %.1f ps" $egress_clock_gate $branch $mean]
    set gate [$block findInst $egress_clock_gate]
    set added 0
    while {$mean - $branch > $egress_clock_tolerance && $added < 4} {
        set feed [[$gate findITerm CLK] getNet]
        set delay [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] ${egress_clock_gate}_delay_$added]
        set delayed [odb::dbNet_create $block ${egress_clock_gate}_delay_${added}_net]
        $delayed setSigType CLOCK
        [$gate findITerm CLK] disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delayed
        [$gate findITerm CLK] connect $delayed
        place_at $delay {*}[location $gate]
        estimate_parasitics -placement
        set gap [expr {$mean - $branch}]
        lassign [branch_means $egress_clock_gate] mean branch

        # Take the buffer out again where it overshoots by more than the branch was early
        if {abs($mean - $branch) >= abs($gap)} {
            set late [expr {$branch - $mean}]
            [$gate findITerm CLK] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
            [$gate findITerm CLK] connect $feed
            estimate_parasitics -placement
            lassign [branch_means $egress_clock_gate] mean branch
            puts [format "flow: %s left as it was, as a buffer made it %.1f ps late against %.1f ps early" $egress_clock_gate $late $gap]
            break
        }
        incr added
        puts [format "flow: %s delayed by %d buffers, registers at %.1f ps against %.1f ps" $egress_clock_gate $added $branch $mean]
    }
}

# Give each lane's capture registers their own short tree from the lane clock pin
# They are not balanced with the FIFO gates, so their insertion stays under the 90 ps limit and close to their data,
# and the capture-to-FIFO paths get hold buffers instead.
foreach lane {0 1} {
    lassign [dict get $captures $lane] lane_net flops
    set ordered [lmap entry [lsort -real -index 0 [lmap flop $flops { list [lindex [location $flop] 1] $flop }]] { lindex $entry 1 }]
    set groups [expr {int(ceil([llength $ordered] / double($lane_capture_group)))}]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set leaf_name lane${lane}_capture_clock_$group
        set leaf [odb::dbInst_create $block [$db findMaster $lane_capture_leaf] $leaf_name]
        set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $lane_net
        [$leaf findITerm Y] connect $leaf_net
        foreach flop $members { [$flop findITerm CLK] connect $leaf_net }
        place_at $leaf {*}[centre $members]
    }
    puts "flow: lane $lane capture clock has $groups buffers of up to $size registers"
}

# Delay each lane bit ahead of its capture register
# The capture clock arrives 45 to 65 ps after the pin and the data about 20 ps after it, so one buffer
# brings the data to about 20 ps ahead of the clock, well inside the 40 ps allowed.
foreach lane {0 1} {
    lassign [dict get $captures $lane] lane_net flops
    foreach flop $flops {
        set data_pin [$flop findITerm D]
        set data_net [$data_pin getNet]
        set delay_name "[string map {. _ \\ {} [ _ ] _ $ _} [$flop getName]]_delay"
        set delay [odb::dbInst_create $block [$db findMaster $lane_data_delay] $delay_name]
        set delayed_net [odb::dbNet_create $block ${delay_name}_net]
        $data_pin disconnect
        [$delay findITerm A] connect $data_net
        [$delay findITerm Y] connect $delayed_net
        $data_pin connect $delayed_net
        place_at $delay {*}[location $flop]

        # Keep the delay through repair, which would otherwise take it for a spare buffer
        $delay setDoNotTouch 1
    }
    puts "flow: lane $lane data delayed by [llength $flops] $lane_data_delay cells"
}

# Legalize the tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees
foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
report_clock_spread mc_clk
report_clock_spread hclk
report_lanes
if {$macro_clocks_in_tree} { report_macro_clocks }
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_clock_tree
