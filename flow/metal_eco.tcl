# Metal-only ECO on the spare cells

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
source flow/metal_eco_settings.tcl
if {$metal_eco_change eq "" || ![file exists $metal_eco_change]} { error "flow: no change file '$metal_eco_change'" }
if {![file exists $metal_eco_netlist]} { error "flow: no patched netlist $metal_eco_netlist" }
set change_gates {}
set change_pins {}
set change_registers {}
source $metal_eco_change
set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/$metal_eco_start_stage.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
file mkdir $metal_eco_dir
puts "flow: loaded $metal_eco_start_stage, [expr {[llength $change_gates] / 3}] gates,\
    [expr {[llength $change_pins] / 3}] moved pins and [expr {[llength $change_registers] / 4}] registers in $metal_eco_change"

proc microns {value} { ord::dbu_to_microns [expr {round($value)}] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Database names escape the brackets of the netlist's names
proc database_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} { error "flow: no instance $name in the layout" }
    return $inst
}

# Find the free spares of each island
# A spare is free while its inputs are on its own island's tie nets and its outputs have no net.
set free {}
set island_cells {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> island kind]} continue
    dict lappend island_cells $island $inst
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set used 1 }
        } elseif {$net eq "NULL" || ![regexp "^${spare_prefix}${island}_tie_(high|low)\$" [$net getName]]} {
            set used 1
        }
    }
    if {!$used} { dict lappend free $island [string toupper $kind] $inst }
}
set islands {}
dict for {island cells} $island_cells {
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend islands [list $island [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set free_count 0
dict for {island kinds} $free { incr free_count [expr {[llength $kinds] / 2}] }
puts "flow: [llength $islands] islands, $free_count free spares"

# Centre of the pins that a group of connections reaches
# An existing net counts with every pin on it, a moved pin with its cell, and a new net adds nothing.
proc pins_centre {nets insts} {
    set block [ord::get_db_block]
    set points {}
    foreach name $nets {
        set net [$block findNet [database_name $name]]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend points [list $x $y] }
        }
    }
    foreach inst $insts { lappend points [centre $inst] }
    if {![llength $points]} { error "flow: the change reaches no placed pin" }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc islands_by_distance {x y} {
    global islands
    set ordered {}
    foreach island $islands {
        lassign $island name ix iy
        lappend ordered [list [expr {abs($ix - $x) + abs($iy - $y)}] $name]
    }
    lsort -real -index 0 $ordered
}

# Take a free spare of a kind from an island
proc take_spare {island kind} {
    global free
    if {![dict exists $free $island]} { return "" }
    set kinds [dict get $free $island]
    set index [lsearch -exact $kinds $kind]
    if {$index < 0 || $index % 2} { return "" }
    set inst [lindex $kinds [expr {$index + 1}]]
    dict set free $island [lreplace $kinds $index [expr {$index + 1}]]
    return $inst
}

proc island_has {island needed} {
    global free
    if {![dict exists $free $island]} { return 0 }
    set counts {}
    foreach {kind inst} [dict get $free $island] { dict incr counts $kind }
    dict for {kind count} $needed {
        if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} { return 0 }
    }
    return 1
}

# Collect the nets whose pins change
# The edits sit in an incremental session of the global router, which then guides the changed nets alone.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental
set changed {}

# The spares, their tie nets and the lane data delays are dont_touch, which the database enforces on every
# connection, so the flag is lifted for the edit and set again after it.
proc connect_pin {iterm name} {
    global changed
    set block [ord::get_db_block]
    set net [$block findNet [database_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [database_name $name]]
        puts "flow: net $name made"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { error "flow: $name is not a signal net" }
    set old [$iterm getNet]
    if {$old eq $net} return
    set held [lmap object [list [$iterm getInst] $old $net] {
        expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
    }]
    foreach object $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    foreach object $held { $object setDoNotTouch 1 }
}

proc spare_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "flow: [[$inst getMaster] getName] has no pin $pin" }
    return $iterm
}

# Find the leaf nets of the clock tree behind a clock gate or a clock port
# A leaf net drives register clock pins. A lane capture net is told by its registers, which match the lane
# capture pattern.
proc clock_cell {inst} {
    global metal_eco_clock_cells
    regexp "^([join $metal_eco_clock_cells |])" [[$inst getMaster] getName]
}
proc lane_capture_net {net} {
    global lane_capture_pattern
    foreach iterm [$net getITerms] {
        if {![$iterm isClocked]} continue
        foreach lane {0 1} {
            if {[string match [format $lane_capture_pattern $lane] [[$iterm getInst] getName]]} { return 1 }
        }
    }
    return 0
}
proc leaf_nets {source} {
    set block [ord::get_db_block]
    set inst [$block findInst [database_name $source]]
    if {$inst ne "NULL"} {
        set start [[$inst findITerm GCLK] getNet]
    } else {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL"} { error "flow: $source is neither a clock gate nor a port" }
        set start [$bterm getNet]
    }
    set leaves {}
    set pending [list $start]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[clock_cell $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$iterm isClocked] && ![[$load getMaster] isBlock]} {
                incr registers
            }
        }
        if {$registers && ![lane_capture_net $net]} { lappend leaves $net }
    }
    return $leaves
}

# Distance from a cell to the nearest register clock pin of a net
proc clock_pin_distance {inst net} {
    lassign [centre $inst] x y
    set best Inf
    foreach iterm [$net getITerms] {
        if {![$iterm isClocked]} continue
        lassign [centre [$iterm getInst]] lx ly
        set best [expr {min($best, abs($lx - $x) + abs($ly - $y))}]
    }
    return $best
}

# Bind each register to a spare flip-flop near both its data pins and a leaf of its clock
# A change may force the leaf, by its net or by a register on it, and the check below still holds it against the
# patched netlist.
set limit [ord::microns_to_dbu $metal_eco_max_distance]
set register_spares {}
foreach {name connections clock leaf} $change_registers {
    set nets [lmap {pin net} $connections { set net }]
    lassign [pins_centre $nets {}] x y
    if {$leaf eq ""} {
        set leaves [leaf_nets $clock]
    } else {
        set register [$block findInst [database_name $leaf]]
        set clock_pin [expr {$register eq "NULL" ? "NULL" : [$register findITerm CLK]}]
        set leaves [list [expr {$clock_pin eq "NULL" ? [$block findNet [database_name $leaf]] : [$clock_pin getNet]}]]
    }
    if {[lindex $leaves 0] eq "NULL"} { error "flow: no leaf net $leaf for $name" }
    if {![llength $leaves]} { error "flow: no leaf net behind $clock for $name" }
    set best ""
    set best_cost Inf
    foreach entry [islands_by_distance $x $y] {
        lassign $entry distance island
        if {$distance > $limit} break
        if {![dict exists $free $island]} continue
        foreach {kind inst} [dict get $free $island] {
            if {$kind ne "DFFHQN"} continue
            lassign [centre $inst] ix iy
            set data [expr {abs($ix - $x) + abs($iy - $y)}]
            foreach net $leaves {
                set cost [expr {$data + [clock_pin_distance $inst $net]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $island $inst $net]
                }
            }
        }
    }
    if {$best eq ""} { error "flow: no free spare flip-flop within $metal_eco_max_distance um of the pins of $name" }
    lassign $best island inst net
    take_spare $island DFFHQN
    foreach {pin data_net} $connections { connect_pin [spare_pin $inst $pin] $data_net }
    connect_pin [spare_pin $inst CLK] [$net getName]
    lappend register_spares $name $inst $clock
    puts [format "flow: register %s bound to %s on the leaf %s, %.1f um of data and clock wire to reach" $name \
        [$inst getName] [$net getName] [microns $best_cost]]
}

# Group the gates that share a net of their own
# A net that the layout lacks joins gates of the change alone, so the gates on it are bound together.
set gate_kind {}
set gate_connections {}
set group_of {}
set members {}
set owner {}
foreach {name kind connections} $change_gates {
    dict set gate_kind $name $kind
    dict set gate_connections $name $connections
    dict set group_of $name $name
    dict set members $name [list $name]
}
foreach {name kind connections} $change_gates {
    foreach {pin net} $connections {
        if {[$block findNet [database_name $net]] ne "NULL"} continue
        if {![dict exists $owner $net]} {
            dict set owner $net $name
            continue
        }
        set first [dict get $group_of [dict get $owner $net]]
        set second [dict get $group_of $name]
        if {$first eq $second} continue
        foreach gate [dict get $members $second] { dict set group_of $gate $first }
        dict set members $first [concat [dict get $members $first] [dict get $members $second]]
        dict unset members $second
    }
}

# Bind each group to the island nearest its pins
# A group goes whole to the nearest island that has every spare it needs. Where none within the limit has,
# its gates spill island by island from the nearest.
set bound {}
dict for {group gates} $members {
    set nets {}
    set needed {}
    foreach name $gates {
        dict incr needed [dict get $gate_kind $name]
        foreach {pin net} [dict get $gate_connections $name] { lappend nets $net }
    }
    set moved [lmap {inst_name pin net} $change_pins { expr {$net in $nets ? [find_inst $inst_name] : [continue]} }]
    lassign [pins_centre $nets $moved] x y
    set ordered [islands_by_distance $x $y]
    set chosen ""
    foreach entry $ordered {
        lassign $entry distance island
        if {$distance > $limit} break
        if {[island_has $island $needed]} {
            set chosen $island
            break
        }
    }
    foreach name $gates {
        set kind [dict get $gate_kind $name]
        set inst ""
        foreach entry [expr {$chosen ne "" ? [list [list 0 $chosen]] : $ordered}] {
            lassign $entry distance island
            if {$distance > $limit} break
            set inst [take_spare $island $kind]
            if {$inst ne ""} break
        }
        if {$inst eq ""} { error "flow: no free $kind spare within $metal_eco_max_distance um of the pins of $name" }
        dict set bound $name $inst
        lassign [centre $inst] ix iy
        puts [format "flow: gate %s bound to %s, %.1f um from the centre of its group's pins" $name [$inst getName] \
            [microns [expr {abs($ix - $x) + abs($iy - $y)}]]]
    }
}

# Wire the bound gates and move the pins
foreach {name kind connections} $change_gates {
    set inst [dict get $bound $name]
    foreach {pin net} $connections { connect_pin [spare_pin $inst $pin] $net }
}
foreach {inst_name pin net} $change_pins {
    set inst [find_inst $inst_name]
    connect_pin [spare_pin $inst $pin] $net
    puts "flow: $inst_name/$pin moved to $net"
}

# Name the clock gate or port behind a clock pin of the layout
# The trace goes back through clock buffers and inverters to the first clock gate or to a port.
proc layout_clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { return "an open pin" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "nothing on [$net getName]" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [string map {\\ {}} [$inst getName]] }
        if {![clock_cell $inst]} { return "[[$inst getMaster] getName] [$inst getName]" }
        set input [lindex [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0]
        set net [$input getNet]
    }
}

# Name the clock gate or port behind a register of the patched netlist
proc netlist_clock_source {text register} {
    set start [string first "\\$register " $text]
    if {$start < 0} { return "" }
    set end [string first ";" $text $start]
    if {![regexp {\.CLK\(\s*(\S+)\s*\)} [string range $text $start $end] -> net]} { return "" }
    for {set depth 0} {$depth < 64} {incr depth} {
        set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $net]
        if {[regexp "\\.(GCLK|Y)\\(\\s*$pattern\\s*\\)" $text found]} {
            set at [string first $found $text]
            set header [lindex [regexp -all -indices -inline {\n  [A-Za-z]\S* +\S+ +\(} \
                [string range $text [expr {max(0, $at - 4000)}] $at]] end]
            set header [expr {max(0, $at - 4000) + [lindex $header 0]}]
            regexp {^\s*(\S+)\s+\\?(\S+)} [string range $text $header $at] -> master inst
            if {[string match ICG* $master]} { return $inst }
            if {![regexp {\.A\(\s*(\S+)\s*\)} [string range $text $header [string first ";" $text $at]] -> net]} {
                return "$master $inst"
            }
            continue
        }
        if {[regexp "\\n\\s*input\\s+$pattern;" $text]} { return [string trimleft $net \\] }
        return ""
    }
    return ""
}

# Check each used spare flip-flop's clock against the patched netlist
# It must hang on a leaf of the same clock gate, or the same ungated port, as its register, never on a lane
# capture net (design review, finding SP1).
set mismatches 0
if {[llength $register_spares]} {
    set channel [open $metal_eco_netlist]
    set text [read $channel]
    close $channel
    foreach {name inst declared} $register_spares {
        set clock_pin [$inst findITerm CLK]
        set layout [layout_clock_source $clock_pin]
        set netlist [netlist_clock_source $text $name]
        if {$netlist eq ""} {
            puts "flow: SP1 register $name or its clock is not in $metal_eco_netlist"
            incr mismatches
        } elseif {[lane_capture_net [$clock_pin getNet]]} {
            puts "flow: SP1 register $name on the lane capture net [[$clock_pin getNet] getName]"
            incr mismatches
        } elseif {$layout ne $netlist || $declared ne $netlist} {
            puts "flow: SP1 register $name clocked through $layout in the layout and $declared in the change,\
                but through $netlist in the patched netlist"
            incr mismatches
        } else {
            puts "flow: SP1 register $name clocked through $layout, as in the patched netlist"
        }
    }
    if {$mismatches} { error "flow: SP1 $mismatches spare flip-flops are not clocked as their registers" }
} else {
    puts "flow: SP1 no spare flip-flop used"
}

# Give each used spare flip-flop the name of its register, so that equivalence pairs them
set renamed {}
foreach {name inst declared} $register_spares {
    set spare_name [$inst getName]
    if {[$block findInst [database_name $name]] ne "NULL"} { error "flow: the layout already has an instance $name" }
    $inst rename [database_name $name]
    lappend renamed "$spare_name [$inst getName]"
    puts "flow: $spare_name renamed $name"
}

# Check that every changed net has one driver and a load
set faults 0
dict for {name flag} $changed {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers == 1 && ($loads || [llength [$net getBTerms]])} continue
    puts "flow: $name has $drivers drivers and $loads loads"
    incr faults
}
if {$faults} { error "flow: $faults changed nets are not driven once or have no load" }
if {[dict size $changed] > $metal_eco_max_nets} { error "flow: [dict size $changed] changed nets, over the limit of $metal_eco_max_nets" }

# Strip the wires of the changed nets, which the router then takes whole
set stripped 0
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
global_route -end_incremental
puts "flow: $stripped changed nets lost their wires"

# List the changed nets, the used spares and their new names for the route session
set listing [open $metal_eco_dir/changed_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] "\n"]
close $listing
set listing [open $metal_eco_dir/spare_cells.txt w]
puts $listing [join [concat [lmap inst [dict values $bound] { $inst getName }] \
    [lmap {name inst declared} $register_spares { $inst getName }]] "\n"]
close $listing
set listing [open $metal_eco_dir/renamed_cells.txt w]
puts $listing [join $renamed "\n"]
close $listing
puts "flow: [dict size $changed] changed nets, listed in $metal_eco_dir/changed_nets.txt"

write_db $metal_eco_dir/16_metal_patch.odb
write_def $metal_eco_dir/16_metal_patch.def
puts "flow: saved 16_metal_patch"
