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

read_libraries
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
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
        if {[string match SDFH* $master]} {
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

if {$misses} {
    puts "check: $misses misses"
    exit 1
}
puts "check: floorplan and scan targets met"
