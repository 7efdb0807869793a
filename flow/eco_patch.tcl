# Functional ECO: the release level on the routed 1.0 database

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
source flow/eco_settings.tcl
set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/$eco_start_stage.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_placement
source $eco_dir/patch_cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]
puts "flow: loaded $eco_start_stage, [llength $patch_cells] cone cells and [llength $patch_registers] registers to patch"

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Net of a pin, made where the pin has none
proc pin_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "flow: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Net behind an input port's buffer
proc port_inner_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "flow: no port $port" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

# Collect the nets that the change touches, which lose their wires, and the nets that may lose their last load
set touched_nets {}
set dead_candidates {}
set added 0

# Take out the fill, so that the new cells find free sites
remove_fillers
global_route -start_incremental

# Create the new registers and free the changed ones
# A new register gets the scan twin of its mapped flop, as the scan swap gave every other register.
set new_flops {}
foreach entry $patch_registers {
    lassign $entry name master d_token qn_token siblings
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set old [[$inst findITerm D] getNet]
        lappend dead_candidates $old
        [$inst findITerm D] disconnect
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { error "flow: no scan twin for $master" }
    # Escape the brackets, as the database holds every register name of the netlist
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    if {$qn_token ne ""} {
        [$inst findITerm QN] connect [odb::dbNet_create $block "eco_release_$qn_token"]
    }
    lappend new_flops [list $inst $siblings]
    incr added
}

# Find every leaf of the cones in the start database
set nets {}
foreach entry $patch_leaves {
    lassign $entry token kind object pin
    if {$kind eq "port"} {
        set net [port_inner_net $object]
    } else {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} { error "flow: the cone leaf $object is not in the database" }
        set net [pin_net $inst $pin "eco_release_$token"]
    }
    dict set nets $token $net
    lappend touched_nets [$net getName]
}

# Add the cone cells and their nets
proc token_net {token} {
    global nets block
    if {![dict exists $nets $token]} {
        dict set nets $token [odb::dbNet_create $block "eco_release_$token"]
    }
    dict get $nets $token
}
set cone_insts {}
set index 0
foreach entry $patch_cells {
    lassign $entry source master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_release_$index"]
    if {$inst eq "NULL"} { error "flow: cannot create a $master for $source" }
    foreach {pin token} $connections {
        [$inst findITerm $pin] connect [token_net $token]
    }
    lappend cone_insts $inst
    incr index
    incr added
}

# Connect the endpoints
foreach entry $patch_registers {
    lassign $entry name master d_token
    [[$block findInst $name] findITerm D] connect [token_net $d_token]
}
foreach entry $patch_outputs {
    lassign $entry port token
    set old [[$block findBTerm $port] getNet]
    set buffer NULL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} { error "flow: $port has no output buffer" }
    set input [$buffer findITerm A]
    lappend dead_candidates [$input getNet]
    $input disconnect
    $input connect [token_net $token]
}
puts "flow: added $added cells, [llength $new_flops] of them new registers"

# Remove the gates that no longer drive anything
set removed 0
set removed_names {}
set destroyed {}
while {[llength $dead_candidates]} {
    set net [lindex $dead_candidates 0]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    set kept 0
    foreach inst $drivers {
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            incr kept
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend dead_candidates [$iterm getNet] }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
    }
    if {!$kept} {
        odb::dbNet_destroy $net
        dict set destroyed $net 1
    }
}
set listing [open $eco_dir/removed_cells.txt w]
puts $listing [join [lsort $removed_names] "\n"]
close $listing
puts "flow: removed $removed gates left without loads, listed in $eco_dir/removed_cells.txt"

# Place each new cell at the centre of the pins it joins
# An input counts its driver and an output its loads, so a gate on a wide net settles between its source and
# its own loads. Pins of the start stay where they are, and the new cells settle among them over a few rounds.
set new_insts [concat [lmap entry $new_flops { lindex $entry 0 }] $cone_insts]
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} { lappend points [$other getInst] }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend points [list $x $y] }
        }
    }
    return $points
}
set positions {}
foreach inst $new_insts { dict set positions $inst {} }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point [neighbours $inst] {
            if {[llength $point] == 2} {
                lassign $point x y
            } elseif {[dict exists $positions $point]} {
                set placed [dict get $positions $point]
                if {$placed eq {}} continue
                lassign $placed x y
            } else {
                lassign [location $point] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_insts {
    set placed [dict get $positions $inst]
    if {$placed eq {}} { error "flow: [$inst getName] joins no placed pin" }
    lassign $placed x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clock each new register from the leaf net of its nearest register on the same clock
# Its scan enable comes from the same register, which is a scan flop on the same leaf.
foreach entry $new_flops {
    lassign $entry inst siblings
    lassign [dict get $positions $inst] x y
    set best ""
    set best_distance Inf
    foreach name $siblings {
        set other [$block findInst $name]
        if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {[[$other findITerm CLK] getNet] eq "NULL" || [dict exists $positions $other]} continue
        lassign [location $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "flow: no scan register shares the clock of [$inst getName]" }
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched_nets [$net getName]
    }
    dict set clock_of $inst [$best getName]
    puts [format "flow: %s clocked beside %s, %.1f um away" [$inst getName] [$best getName] \
        [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

# Join each new register to the scan chain of its neighbour
# It goes in right after the nearest flop of a chain on its clock, ahead of that flop's successor.
set chains {}
set listing [open $build_dir/scan_chains.txt]
while {[gets $listing line] >= 0} {
    lassign [split $line] chain clock position name
    dict lappend chains $chain [list $clock $name]
}
close $listing
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set neighbour [dict get $clock_of $inst]
    set clock ""
    dict for {chain members} $chains {
        foreach member $members {
            if {[lindex $member 1] eq $neighbour} { set clock [lindex $member 0] }
        }
    }
    if {$clock eq ""} { error "flow: $neighbour is in no scan chain" }
    lassign [dict get $positions $inst] x y
    set best_distance Inf
    dict for {chain members} $chains {
        set position 0
        foreach member $members {
            if {[lindex $member 0] eq $clock} {
                lassign [location [$block findInst [lindex $member 1]]] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $chain $position]
                }
            }
            incr position
        }
    }
    lassign $best chain position
    set members [dict get $chains $chain]
    set previous [$block findInst [lindex $members $position 1]]
    if {$position + 1 < [llength $members]} {
        set next_input [[$block findInst [lindex $members [expr {$position + 1}] 1]] findITerm SI]
    } else {
        set next_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
    }

    # Hold repair may have put buffers into the link, so follow it back through them to the flop
    set link [$next_input getNet]
    set source $link
    while {1} {
        set driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
    }
    if {$driver ne $previous} { error "flow: chain $chain is not linked at position $position" }
    $next_input disconnect
    $next_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    lappend touched_nets [$link getName]
    dict set chains $chain [linsert $members [expr {$position + 1}] [list $clock [$inst getName]]]
    puts "flow: [$inst getName] joins chain $chain at position [expr {$position + 1}]"
}
set listing [open $eco_dir/scan_chains.txt w]
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member clock name
        puts $listing "$chain $clock $position $name"
        incr position
    }
}
close $listing

# Legalize the new cells alone
# Every start cell is locked, so only the new cells take free sites near their places.
set start_insts [lmap inst [$block getInsts] { expr {[dict exists $positions $inst] ? [continue] : $inst} }]
proc legalize_new_cells {} {
    global start_insts
    set unlocked {}
    foreach inst $start_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize_new_cells

# Repair timing where the change reaches
# Start cells and the start nets that the change left alone are held, so the repair can only size the new
# cells and buffer the nets that the change joined.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { lappend touched_nets [[$iterm getNet] getName] }
    }
}
set touched {}
foreach name $touched_nets { dict set touched $name 1 }
set held_nets [lmap net [$block getNets] {
    expr {[dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL" ? [continue] : $net}
}]
foreach inst $start_insts { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
read_propagated_constraints
estimate_parasitics -placement
report_corners eco_placed
set before [llength [$block getInsts]]
repair_design
foreach {side margin} [list max $eco_repair_setup_margin min $eco_repair_hold_margin] {
    set worst [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] $side]],
                         [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] $side]])}]
    if {$worst >= $margin} continue
    repair_timing [expr {$side eq "max" ? "-setup" : "-hold"}] -setup_margin $eco_repair_setup_margin \
        -hold_margin $eco_repair_hold_margin -skip_pin_swap
}
foreach inst $start_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
puts "flow: the repair added [expr {[llength [$block getInsts]] - $before}] cells"
legalize_new_cells

# Route the changed nets again
# A net that gained or lost a pin loses its old wires, so that the router takes it whole.
set start {}
foreach inst $start_insts { dict set start $inst 1 }
foreach inst [$block getInsts] {
    if {[dict exists $start $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { lappend touched_nets [[$iterm getNet] getName] }
    }
}
set rerouted 0
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "flow: [llength $touched_nets] nets touched, $rerouted of them lost their wires"

# Check the patched design
global_connect
check_supplies 1
estimate_parasitics -placement
report_corners eco_patch

write_db $eco_dir/16_eco_patch.odb
write_def $eco_dir/16_eco_patch.def
puts "flow: saved 16_eco_patch"
