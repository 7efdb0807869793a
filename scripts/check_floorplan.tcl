# Floorplan and scan check

source flow/settings.tcl
source flow/stage.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_detail_place"}]
set misses 0

# Derive the grade's outline again from the netlist's areas that the floorplan stage wrote
set figures [dict create {*}[read [open $build_dir/floorplan_figures.txt]]]
set derived [expr {[info exists outline_derived] && $outline_derived}]
if {$derived} {
    set exact_width [expr {sqrt(([dict get $figures cell_area] + [dict get $figures macro_area]) / $target_utilization / $aspect_ratio)}]
    set core_width [expr {ceil($exact_width / $core_grid_x - 1e-6) * $core_grid_x}]
    set core_height [expr {ceil($aspect_ratio * $exact_width / (2 * $row_height) - 1e-6) * 2 * $row_height}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    puts [format "check: outline derived from the netlist, core %.3f x %.3f um, die %.3f x %.3f um" \
        $core_width $core_height $die_width $die_height]
}

# Keep the frozen or derived outline apart from the one read back
# Each setting can be overridden from the environment, to see the check miss on a bad outline.
foreach name {target_utilization aspect_ratio core_width core_height die_width die_height} {
    set variable CHECK_[string toupper $name]
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
        puts "check: $name set to [set $name] from $variable"
    }
    set fixed($name) [set $name]
}

proc judge {ok text} {
    global misses
    puts "[expr {$ok ? {ok  } : {miss}}]  $text"
    if {!$ok} { incr misses }
}

proc microns {value} { ord::dbu_to_microns $value }

# Read the stage's layout, or the copy that CHECK_DB names
read_libraries
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
if {[info exists ::env(CHECK_DB)]} { set stage [file rootname [file tail $database]] }
read_db $database
set block [ord::get_db_block]

# Write a bad copy for the spare demo and stop
# Each fault is one metal-only change done wrong on an island in the middle, such as a gate removed, a gate's
# output given a functional load or a flip-flop spliced into a scan chain. The cells and tie nets are dont_touch,
# so the flag is lifted for the change and set again, to leave the fault alone in the copy.
if {[info exists ::env(CHECK_SPARE_FAULT)]} {
    set island [format "%s%02d" $spare_prefix 19]

    # Find the cell of a master nearest the island
    proc nearest {block island pattern} {
        set box [[$block findInst ${island}_inv_0] getBBox]
        set x [expr {[$box xMin] + [$box xMax]}]
        set y [expr {[$box yMin] + [$box yMax]}]
        set best ""
        set best_distance Inf
        foreach inst [$block getInsts] {
            if {![string match $pattern [[$inst getMaster] getName]] || [string match ${::spare_prefix}* [$inst getName]]} continue
            set box [$inst getBBox]
            set distance [expr {abs([$box xMin] + [$box xMax] - $x) + abs([$box yMin] + [$box yMax] - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        return $best
    }

    set tie_nets [list [$block findNet ${island}_tie_high] [$block findNet ${island}_tie_low]]
    foreach net $tie_nets { $net setDoNotTouch 0 }
    switch -- $::env(CHECK_SPARE_FAULT) {
        removed {
            set spare [$block findInst ${island}_nand3_0]
            $spare setDoNotTouch 0
            odb::dbInst_destroy $spare
            puts "check: removed ${island}_nand3_0"
        }
        connected {
            set load [nearest $block $island INV*]
            set spare [$block findInst ${island}_nand2_0]
            set net [odb::dbNet_create $block ${island}_nand2_0_y]
            [$load findITerm A] disconnect
            [$load findITerm A] connect $net
            $spare setDoNotTouch 0
            [$spare findITerm Y] connect $net
            $spare setDoNotTouch 1
            puts "check: ${island}_nand2_0 Y drives [$load getName] A"
        }
        chained {
            set flop [nearest $block $island SDFH*]
            set spare [$block findInst ${island}_dffhqn_0]
            set scan_net [[$flop findITerm SI] getNet]
            set net [odb::dbNet_create $block ${island}_dffhqn_0_qn]
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect $net
            $spare setDoNotTouch 0
            [$spare findITerm QN] connect $net
            [$spare findITerm D] disconnect
            [$spare findITerm D] connect $scan_net
            $spare setDoNotTouch 1
            puts "check: ${island}_dffhqn_0 spliced into the chain ahead of [$flop getName]"
        }
        clocked {
            set flop [nearest $block $island SDFH*]
            set spare [$block findInst ${island}_dffhqn_1]
            $spare setDoNotTouch 0
            [$spare findITerm CLK] disconnect
            [$spare findITerm CLK] connect [[$flop findITerm CLK] getNet]
            $spare setDoNotTouch 1
            puts "check: ${island}_dffhqn_1 clocked with [$flop getName]"
        }
        enabled {
            set flop [nearest $block $island SDFH*]
            set spare [$block findInst ${island}_and2_0]
            $spare setDoNotTouch 0
            [$spare findITerm A] disconnect
            [$spare findITerm A] connect [[$flop findITerm SE] getNet]
            $spare setDoNotTouch 1
            puts "check: ${island}_and2_0 A on the scan enable of [$flop getName]"
        }
        island {
            foreach inst [$block getInsts] {
                if {![string match ${island}_* [$inst getName]]} continue
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
            foreach net $tie_nets { odb::dbNet_destroy $net }
            set tie_nets {}
            puts "check: removed the island $island"
        }
        loose {
            [$block findInst ${island}_xor2_0] setDoNotTouch 0
            puts "check: ${island}_xor2_0 no longer dont_touch"
        }
        default { error "check: no spare fault named $::env(CHECK_SPARE_FAULT)" }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    write_db $::env(CHECK_FAULT_DB)
    exit 0
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
puts "check: $stage, die [microns [$die dx]] x [microns [$die dy]] um, core $core_width x $core_height um"

# Outline against the frozen or derived settings and the die-area limit of the configuration's own limits
# A grade's limits hold its die area as a goal, so they are read from the grade's file, never from the release's.
set limits_file signoff/creek_mse.limits.toml
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    set limits_file signoff/creek_mse_$::env(FLOW_GRADE).limits.toml
    # The spare cells' release keeps the compact derivative's outline and is judged by its limits.
    if {$::env(FLOW_GRADE) eq "g12_spares"} { set limits_file signoff/creek_mse_g12_compact.limits.toml }
}
if {!$derived} {
    set limits [read [open $limits_file]]
    if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_limit]} {
        error "check: no die_area_um2 limit in $limits_file"
    }
    puts "check: die-area limit $die_limit um2 from $limits_file"
}
set die_width_now [microns [$die dx]]
set die_height_now [microns [$die dy]]
set die_area [expr {$die_width_now * $die_height_now}]
judge [expr {abs($die_width_now - $fixed(die_width)) < 0.001 && abs($die_height_now - $fixed(die_height)) < 0.001}] \
    [format "die %.3f x %.3f um, fixed at %.3f x %.3f um" $die_width_now $die_height_now $fixed(die_width) $fixed(die_height)]
judge [expr {abs($core_width - $fixed(core_width)) < 0.001 && abs($core_height - $fixed(core_height)) < 0.001}] \
    [format "core %.3f x %.3f um, fixed at %.3f x %.3f um" $core_width $core_height $fixed(core_width) $fixed(core_height)]
judge [expr {abs($core_west - $core_margin) < 0.001 && abs($die_width_now - $core_east - $core_margin) < 0.001 &&
             abs($core_south - $core_margin) < 0.001 && abs($die_height_now - $core_north - $core_margin) < 0.001}] \
    [format "core %.2f um inside the die on every side" $core_margin]
set fixed_area [expr {$fixed(die_width) * $fixed(die_height)}]
if {$derived} {
    judge [expr {abs($die_area - $fixed_area) < 0.01}] [format "die area %.0f um2 against the derived %.0f um2" $die_area $fixed_area]
} else {
    judge [expr {$die_area <= $die_limit && $fixed_area <= $die_limit}] \
        [format "die area %.0f um2, fixed %.0f um2, limit %.0f um2" $die_area $fixed_area $die_limit]
}

# Starting utilization of the netlist, within 1.5 points of the target
# 1.5 points of the core is about 510 um2, 5% of the cells at freeze. A netlist that moved further
# no longer fits the outline's derivation, and the outline must be derived again.
set start [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures macro_area]) / ($core_width * $core_height)}]
judge [expr {abs($start - 100.0 * $fixed(target_utilization)) <= 1.5}] \
    [format "starting utilization %.1f%% against %.0f%% (%.0f um2 cells, %.0f um2 macros)" $start \
        [expr {100.0 * $fixed(target_utilization)}] [dict get $figures cell_area] [dict get $figures macro_area]]

# Aspect ratio, within the rounding of the core to the site grid and row pairs
set aspect [expr {$core_height / $core_width}]
set aspect_tolerance [expr {(2 * $row_height + $fixed(aspect_ratio) * $core_grid_x) / $core_width}]
judge [expr {abs($aspect - $fixed(aspect_ratio)) <= $aspect_tolerance}] \
    [format "core is %.3f times as tall as wide, against %.2f within %.3f" $aspect $fixed(aspect_ratio) $aspect_tolerance]

# Utilization now
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "check: cells %.0f um2, macros %.0f um2, utilization now %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro places and orientations
# Pins sit on the west edge in R0, so MY puts them on the east edge.
proc pin_edge {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] eq "MY" ? [microns [$box xMax]] : [microns [$box xMin]]}
}
proc unit_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set middle_x [expr {($core_west + $core_east) / 2}]
set middle_y [expr {($core_south + $core_north) / 2}]

foreach {pattern north} {*u_stream0* 1 *u_stream1* 0} {
    set inst [lindex [unit_macros $pattern] 0]
    lassign [centre $inst] x y
    judge [expr {[$inst getOrient] eq "MY" && $x < $middle_x && ($north ? $y > $middle_y : $y < $middle_y)}] \
        "[$inst getName] [$inst getOrient] at [format %.1f,%.1f $x $y], pins east, in the [expr {$north ? "north" : "south"}]-west"
}

proc check_column_pair {unit count} {
    set banks [unit_macros *$unit*]
    set west [lsort -real -unique [lmap inst $banks { microns [[$inst getBBox] xMin] }]]
    judge [expr {[llength $banks] == $count && [llength $west] == 2}] "$unit: [llength $banks] banks in [llength $west] columns"
    set left [lmap inst $banks { expr {[microns [[$inst getBBox] xMin]] == [lindex $west 0] ? $inst : [continue]} }]
    set right [lmap inst $banks { expr {[microns [[$inst getBBox] xMin]] == [lindex $west 1] ? $inst : [continue]} }]
    set facing 1
    foreach inst $left { if {[$inst getOrient] ne "MY"} { set facing 0 } }
    foreach inst $right { if {[$inst getOrient] ne "R0"} { set facing 0 } }
    set channel [expr {[pin_edge [lindex $right 0]] - [pin_edge [lindex $left 0]]}]
    judge [expr {$facing && $channel > 0}] [format "%s: pins face a common channel %.1f um wide" $unit $channel]
    return [list [lindex $west 0] [expr {[lindex $west 1] + [microns [[[lindex $right 0] getMaster] getWidth]]}]]
}
lassign [check_column_pair u_filter 8] filter_west filter_east
lassign [check_column_pair u_coal 8] coal_west coal_east
judge [expr {$filter_west > $core_west + 0.15 * $core_width && $filter_east < $coal_west + 0.1}] \
    [format "filter columns %.1f to %.1f um, coalescer columns east of them to %.1f um" $filter_west $filter_east $coal_east]
judge [expr {$core_east - $coal_east >= $min_tap_gap}] [format "egress strip %.1f um wide along the east edge" [expr {$core_east - $coal_east}]]

# Keep-outs: no cell in a macro halo or in a gap too narrow for taps
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $macro_halo + 0.01}] [expr {[microns [$box yMin]] - $macro_halo + 0.01}] \
                        [expr {[microns [$box xMax]] + $macro_halo - 0.01}] [expr {[microns [$box yMax]] + $macro_halo - 0.01}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] + 0.01}] [expr {[microns [$box yMin]] + 0.01}] \
                        [expr {[microns [$box xMax]] - 0.01}] [expr {[microns [$box yMax]] - 0.01}]]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]; set y0 [microns [$box yMin]]; set x1 [microns [$box xMax]]; set y1 [microns [$box yMax]]
    foreach keep $boxes {
        lassign $keep kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            if {$intruders < 5} { puts "check: [$inst getName] lies in a keep-out" }
            incr intruders
            break
        }
    }
}
judge [expr {$intruders == 0}] "no cell in a macro halo or a blocked gap ($intruders found, [llength [$block getBlockages]] blockages)"

# Pin sides
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    list $side [microns $y]
}
set wrong {}
set die_middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]} }]
foreach bterm $ports {
    set name [$bterm getName]
    lassign [pin_side $bterm] side y
    switch -glob $name {
        lane0_* { set ok [expr {$side eq "west" && $y > $die_middle}] }
        lane1_* { set ok [expr {$side eq "west" && $y < $die_middle}] }
        wr_* { set ok [expr {$side eq "east"}] }
        scan_* - test_mode { set ok [expr {$side eq "north"}] }
        default { set ok [expr {$side eq "south"}] }
    }
    if {!$ok} { lappend wrong "$name ($side)" }
}
judge [expr {[llength $wrong] == 0}] "[llength $ports] pins on their interface's edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
foreach bterm $ports {
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ni [list $pin_hor_layer $pin_ver_layer]} { lappend wrong "[$bterm getName] on [$layer getName]" }
}
judge [expr {[llength $wrong] == 0}] "pins on $pin_hor_layer and $pin_ver_layer"

# Routing layers: signals up to M7, the top mesh on M8 and M9 carries only power
lassign [split $signal_layers -] lowest highest
judge [expr {$highest eq "M7" && [lindex [split $clock_layers -] 1] eq "M7"}] "signal and clock routing end on $highest"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict incr supply_layers [[$shape getTechLayer] getName] }
        }
    }
}
judge [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [dict exists $supply_layers M7]}] \
    "supply straps on [lsort [dict keys $supply_layers]]"
set signal_high 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach layer {M8 M9} {
        if {[string first $layer [[$net getWire] getRawWireData]] >= 0} { incr signal_high }
    }
}
judge [expr {$signal_high == 0}] "no signal wire on M8 or M9"

# Scan chains, traced from each scan output back to its scan input
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {[$cell findITerm $pin] eq "NULL"} break
        set net [[$cell findITerm $pin] getNet]
    }
    return ""
}
set planned {}
set chain 0
foreach {clock count} $scan_chains {
    for {set i 0} {$i < $count} {incr i} { dict set planned $chain $clock; incr chain }
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set stitched 0
set chained_spares {}
dict for {chain clock} $planned {
    set net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set reached 0
    set last ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] && [$block findBTerm "$scan_in_port\[$chain\]"] in [$net getBTerms]} {
            set reached 1
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} {
            # Walk on through a spare, so that the spare check below names it
            if {[$inst getName] in $chained_spares} break
            lappend chained_spares [$inst getName]
            set next NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match $spare_prefix*_tie_* [[$iterm getNet] getName]]} {
                    set next [$iterm getNet]
                    break
                }
            }
            set net $next
        } elseif {[string match SDFH* $master]} {
            if {$last eq ""} { set last [$inst getName] }
            lappend flops $inst
            dict incr clocks [clock_of $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match AND2* $master] && [string match scan_out_gate_* [$inst getName]]} {
            # Pass the gate that holds the scan output at 0 outside shift
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    incr stitched [llength $flops]
    judge [expr {$reached && [dict keys $clocks] eq [list $clock] && ![string match *stage1_q* $last]}] \
        "chain $chain: [llength $flops] flops on [dict keys $clocks] (planned $clock), from scan_in to scan_out, last $last"
}
judge [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"

# Spare islands
# Only a configuration with spare cells sets their prefix.
if {[info exists spare_prefix]} {
    set reach_limit [expr {[info exists ::env(CHECK_SPARE_REACH)] ? $::env(CHECK_SPARE_REACH) : $spare_reach}]

    # Read the spare cells as the spare stage placed them
    # The tool holds one database at a time, so the stage's DEF stands in for its database.
    set reference_def $build_dir/7_1_spares.def
    set file [open $reference_def]
    set text [read $file]
    close $file
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < 0 || ![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
        error "check: no units or components in $reference_def"
    }
    set components [string range $text $first $last]
    unset text
    set listed [regexp -all -line "^\\s*- $spare_prefix" $components]
    set reference [dict create]
    foreach {line name master status x y orient} [regexp -all -inline -line \
            "^\\s*- ($spare_prefix\\S+) (\\S+) \\+ (FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\) (\\S+) ;$" $components] {
        dict set reference $name [list $master [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] $orient]
    }
    if {$listed == 0 || [dict size $reference] != $listed} {
        error "check: read [dict size $reference] of $listed spare components in $reference_def"
    }
    puts "check: spare cells against [file tail $reference_def], [dict size $reference] cells"

    # Build the island mix from the settings
    set mix [dict create]
    set tie_level [dict create]
    foreach {master count level} $spare_cells {
        dict incr mix $master $count
        dict set tie_level $master $level
    }
    dict incr mix $spare_tie_high
    dict incr mix $spare_tie_low
    set island_size [tcl::mathop::+ {*}[dict values $mix]]

    # Group the spares by island name and count the islands
    set spares {}
    set islands [dict create]
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $spare_prefix* $name]} continue
        lappend spares $inst
        if {[regexp "^($spare_prefix\\d\\d)_" $name -> island]} {
            dict lappend islands $island $inst
        } else {
            lappend strays $name
        }
    }
    set reference_islands {}
    foreach name [dict keys $reference] {
        if {[regexp "^($spare_prefix\\d\\d)_" $name -> island]} { dict set reference_islands $island 1 }
    }
    set found [lsort [dict keys $islands]]
    set expected [lsort [dict keys $reference_islands]]
    set differences $strays
    foreach island $expected { if {$island ni $found} { lappend differences "$island missing" } }
    foreach island $found { if {$island ni $expected} { lappend differences "$island added" } }
    judge [expr {[llength $differences] == 0}] \
        "[llength $found] spare islands, [llength $expected] in 7_1_spares[expr {[llength $differences] ? ": [join [lrange $differences 0 4] ", "]" : ""}]"

    # Count each island's masters
    set misfits {}
    dict for {island members} $islands {
        set held [dict create]
        foreach inst $members { dict incr held [[$inst getMaster] getName] }
        dict for {master count} [dict merge [dict map {master count} $held { set count 0 }] $mix] {
            set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
            if {$have != $count} { lappend misfits "$island $master $have of $count" }
        }
    }
    judge [expr {[llength $misfits] == 0}] [format "every island holds %d cells, %d masters of the set mix with one tie-high and one tie-low%s" \
        $island_size [expr {[dict size $mix] - 2}] [expr {[llength $misfits] ? ": [join [lrange $misfits 0 2] ", "]" : ""}]]

    # Compare places, orientations and masters with the spare stage
    set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set moved {}
    foreach inst $spares {
        set name [$inst getName]
        if {![dict exists $reference $name]} {
            lappend moved "$name added"
            continue
        }
        lassign [dict get $reference $name] master x y orient
        lassign [$inst getLocation] inst_x inst_y
        if {[[$inst getMaster] getName] ne $master || abs([microns $inst_x] - $x) > 0.0005 || abs([microns $inst_y] - $y) > 0.0005 ||
            [$inst getOrient] ne [dict get $orientations $orient]} {
            lappend moved "$name moved"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend moved "$name [$inst getPlacementStatus]" }
    }
    foreach name [dict keys $reference] {
        if {[$block findInst $name] eq "NULL"} { lappend moved "$name missing" }
    }
    judge [expr {[llength $moved] == 0}] \
        "[llength $spares] spare cells fixed in the place, orientation and master of 7_1_spares[expr {[llength $moved] ? ": [join [lrange $moved 0 4] ", "]" : ""}]"

    # Check inputs on the island's own tie nets and outputs open
    set untied {}
    set loaded {}
    set tie_masters [list $spare_tie_high $spare_tie_low]
    foreach inst $spares {
        set name [$inst getName]
        if {![regexp "^($spare_prefix\\d\\d)_" $name -> island]} continue
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin $name/[[$iterm getMTerm] getName]
            if {$master in $tie_masters} {
                set wanted ${island}_tie_[expr {$master eq $spare_tie_high ? "high" : "low"}]
            } elseif {[$iterm isInputSignal] && [dict exists $tie_level $master]} {
                set wanted ${island}_tie_[dict get $tie_level $master]
            } elseif {[$iterm isInputSignal]} {
                set wanted ""
            } else {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded $pin }
                continue
            }
            if {$net eq "NULL" || [$net getName] ne $wanted} { lappend untied $pin }
        }
    }
    # Check that each tie net has its tie cell as sole driver and only its island's pins
    set tie_nets 0
    foreach island $found {
        foreach level {high low} {
            set net [$block findNet ${island}_tie_$level]
            if {$net eq "NULL"} {
                lappend untied "${island}_tie_$level missing"
                continue
            }
            incr tie_nets
            set drivers 0
            foreach iterm [$net getITerms] {
                if {![string match ${island}_* [[$iterm getInst] getName]]} { lappend untied "${island}_tie_$level on [[$iterm getInst] getName]" }
                if {[$iterm isOutputSignal]} { incr drivers }
            }
            if {$drivers != 1 || [llength [$net getBTerms]]} { lappend untied "${island}_tie_$level with $drivers drivers" }
        }
    }
    judge [expr {[llength $untied] == 0}] \
        "spare inputs tied at their set level, $tie_nets tie nets driven by their own island's tie cell alone[expr {[llength $untied] ? ": [join [lrange $untied 0 4] ", "]" : ""}]"
    judge [expr {[llength $loaded] == 0}] "spare outputs open[expr {[llength $loaded] ? ", [llength $loaded] with a load: [join [lrange $loaded 0 4] ", "]" : ""}]"

    # Check dont_touch on the cells and tie nets
    set loose {}
    foreach inst $spares { if {![$inst isDoNotTouch]} { lappend loose [$inst getName] } }
    foreach island $found {
        foreach level {high low} {
            set net [$block findNet ${island}_tie_$level]
            if {$net ne "NULL" && ![$net isDoNotTouch]} { lappend loose ${island}_tie_$level }
        }
    }
    judge [expr {[llength $loose] == 0}] \
        "[llength $spares] spare cells and $tie_nets tie nets dont_touch[expr {[llength $loose] ? ": [join [lrange $loose 0 4] ", "] loose" : ""}]"

    # Check the scan chains and the spares' masters
    set scan_spares [lmap inst $spares { expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
    set offenders [concat [lmap name $chained_spares { string cat $name " chained" }] [lmap name $scan_spares { string cat $name " scan flop" }]]
    judge [expr {[llength $offenders] == 0}] \
        "no spare on a scan chain and no spare scan flop[expr {[llength $offenders] ? ": [join [lrange $offenders 0 4] ", "]" : ""}]"

    # Collect the nets reached from a net through the named cells and pins
    proc tree_nets {net through} {
        set nets [dict create $net 1]
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                set passes 0
                foreach {pattern input} $through {
                    if {[string match $pattern $master] && $pin eq $input} { set passes 1 }
                }
                if {!$passes} continue
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $nets $next]} {
                        dict set nets $next 1
                        lappend queue $next
                    }
                }
            }
        }
        dict keys $nets
    }
    # List the spare pins on a set of nets
    proc spare_pins {nets} {
        set pins {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[string match ${::spare_prefix}* $name]} { lappend pins $name/[[$iterm getMTerm] getName] }
            }
        }
        return $pins
    }
    # Walk the clock trees from the clock ports
    set clock_nets {}
    foreach clock [dict keys $scan_chains] {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "check: no clock port $clock" }
        lappend clock_nets {*}[tree_nets [$port getNet] {BUF* A INV* A CKINV* A ICG* CLK}]
    }
    set on_clocks [spare_pins $clock_nets]
    judge [expr {[llength $on_clocks] == 0}] \
        "no spare pin on the [llength [dict keys $scan_chains]] clock trees ([llength $clock_nets] nets)[expr {[llength $on_clocks] ? ": [join [lrange $on_clocks 0 4] ", "]" : ""}]"
    # Walk the scan-enable buffer tree
    set port [$block findBTerm $scan_enable_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "check: no scan-enable port $scan_enable_port" }
    set enable_nets [tree_nets [$port getNet] {BUF* A INV* A}]
    set on_enable [spare_pins $enable_nets]
    judge [expr {[llength $on_enable] == 0}] \
        "no spare pin on the scan-enable tree of $scan_enable_port ([llength $enable_nets] nets)[expr {[llength $on_enable] ? ": [join [lrange $on_enable 0 4] ", "]" : ""}]"

    # Measure the reach of each spare master from every standard cell
    # Cells are binned on a 10 um grid. A bin whose farthest point from its nearest spare is no farther than the
    # worst cell found so far cannot hold a worse one, so the bins are taken worst bound first and the rest skipped.
    set bin 10.0
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match $spare_prefix* [$inst getName]]} continue
        lassign [centre $inst] x y
        dict lappend bins [expr {int($x / $bin)}],[expr {int($y / $bin)}] $x $y [$inst getName]
    }
    set boxes {}
    set measured 0
    dict for {key cells} $bins {
        set xs [lmap {x y name} $cells { set x }]
        set ys [lmap {x y name} $cells { set y }]
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $cells]
        incr measured [llength $xs]
    }
    set sites [dict create]
    foreach inst $spares {
        lassign [centre $inst] x y
        dict lappend sites [[$inst getMaster] getName] $x $y [$inst getName]
    }
    puts "check: reach of the spares measured from $measured standard cells"
    dict for {master count} $mix {
        if {![dict exists $sites $master]} {
            judge 0 "reach of $master: no spare placed"
            continue
        }
        set points [dict get $sites $master]
        set bounds {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set bound Inf
            foreach {x y name} $points {
                set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
                if {$far < $bound} { set bound $far }
            }
            lappend bounds [list $bound {*}$box]
        }
        set worst -1.0
        foreach entry [lsort -real -decreasing -index 0 $bounds] {
            lassign $entry bound x0 y0 x1 y1 cells
            if {$bound <= $worst} break
            foreach {cell_x cell_y cell} $cells {
                set nearest Inf
                foreach {x y name} $points {
                    set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set spare $name
                    }
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_cell $cell
                    set worst_spare $spare
                }
            }
        }
        judge [expr {$worst <= $reach_limit}] [format "reach of %s %.2f um, limit %.1f um, from %s to %s" \
            $master $worst $reach_limit $worst_cell $worst_spare]
    }
}

if {$misses} {
    puts "check: $misses misses"
    exit 1
}
puts "check: floorplan and scan targets met"
