# Spare cell islands

source flow/settings.tcl
source flow/stage.tcl
load_stage 7_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# Lay out one island
# Cells are dealt, widest first, to the shortest of the island's rows, so the rows come out about equally long.
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set row_lengths [lrepeat $spare_rows 0]
set layout {}
set island_cells {}
foreach {master count level} $spare_cells {
    for {set index 0} {$index < $count} {incr index} { lappend island_cells [list $master $index $level] }
}
lappend island_cells [list $spare_tie_high 0 tie] [list $spare_tie_low 0 tie]
set sized {}
foreach cell $island_cells {
    set master [$db findMaster [lindex $cell 0]]
    if {$master eq "NULL"} { error "flow: no master [lindex $cell 0]" }
    lappend sized [list [$master getWidth] {*}$cell]
}
foreach cell [lsort -integer -decreasing -index 0 $sized] {
    lassign $cell width master index level
    set row 0
    for {set other 1} {$other < $spare_rows} {incr other} {
        if {[lindex $row_lengths $other] < [lindex $row_lengths $row]} { set row $other }
    }
    lappend layout [list $master $index $level $row [lindex $row_lengths $row]]
    lset row_lengths $row [expr {[lindex $row_lengths $row] + $width}]
}
set island_width [tcl::mathfunc::max {*}$row_lengths]
puts [format "flow: island of %d cells in %d rows of up to %.3f um" [llength $layout] $spare_rows [microns $island_width]]

# Collect the free stretch of every row
# A row loses the fixed cells on it (taps) and the placement blockages over it.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free intervals of each row height, from the row segments less the fixed boxes
proc subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end
        if {$high <= $start || $low >= $end} {
            lappend result $interval
            continue
        }
        if {$low > $start} { lappend result [list $start $low] }
        if {$high < $end} { lappend result [list $high $end] }
    }
    return $result
}
proc intersect {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} { lappend result [list $low $high] }
        }
    }
    return $result
}
set free [dict create]
set orient [dict create]
foreach row $rows {
    lassign $row y west east orientation
    dict lappend free $y [list $west $east]
    dict set orient $y $orientation
}
foreach box $fixed_boxes {
    lassign $box x0 y0 x1 y1
    dict for {y intervals} $free {
        if {$y + $row_dbu <= $y0 || $y >= $y1} continue
        dict set free $y [subtract $intervals $x0 $x1]
    }
}
set heights [lsort -integer [dict keys $free]]

# Find each island start: the rows below it and the stretches that all of its rows share
set starts {}
for {set first 0} {$first + $spare_rows <= [llength $heights]} {incr first} {
    set y [lindex $heights $first]
    set shared [dict get $free $y]
    for {set step 1} {$step < $spare_rows} {incr step} {
        set next [lindex $heights [expr {$first + $step}]]
        if {$next != $y + $step * $row_dbu} {
            set shared {}
            break
        }
        set shared [intersect $shared [dict get $free $next]]
    }
    set fitting [lmap interval $shared { expr {[lindex $interval 1] - [lindex $interval 0] >= $island_width ? $interval : [continue]} }]
    if {[llength $fitting]} { lappend starts [list $y $fitting] }
}

# Move a grid point to the nearest island origin whose island lies on free rows
proc nearest_origin {x y} {
    global starts island_width spare_rows row_dbu site_dbu
    set best ""
    set best_distance Inf
    set half_height [expr {$spare_rows * $row_dbu / 2}]
    foreach start $starts {
        lassign $start row_y intervals
        set dy [expr {abs($row_y + $half_height - $y)}]
        if {$dy >= $best_distance} continue
        foreach interval $intervals {
            lassign $interval low high
            set origin [expr {min(max($x - $island_width / 2, $low), $high - $island_width)}]
            set origin [expr {$low + (($origin - $low) / $site_dbu) * $site_dbu}]
            set distance [expr {$dy + abs($origin + $island_width / 2 - $x)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $origin $row_y]
            }
        }
    }
    return [list $best $best_distance]
}

# Lay the grid over the core and move each point to free rows
set core [$block getCoreArea]
set pitch_x [expr {[$core dx] / $spare_columns}]
set pitch_y [expr {[$core dy] / $spare_grid_rows}]
puts [format "flow: island grid of %d by %d points at %.2f by %.2f um" $spare_columns $spare_grid_rows \
    [microns $pitch_x] [microns $pitch_y]]
set candidates {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set grid_row 0} {$grid_row < $spare_grid_rows} {incr grid_row} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
        set y [expr {[$core yMin] + round(($grid_row + 0.5) * $pitch_y)}]
        lassign [nearest_origin $x $y] origin moved
        if {$origin eq ""} { error "flow: no free rows for an island near [microns $x] [microns $y]" }
        lappend candidates [list $moved $column $grid_row $x $y {*}$origin]
    }
}

# Keep the points that needed the least move first, and drop a moved one near an island already kept
set min_gap [expr {min($pitch_x, $pitch_y) / 2}]
set islands {}
set boxes {}
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate moved column grid_row x y origin_x origin_y
    set centre_x [expr {$origin_x + $island_width / 2}]
    set centre_y [expr {$origin_y + $spare_rows * $row_dbu / 2}]
    set x1 [expr {$origin_x + $island_width}]
    set y1 [expr {$origin_y + $spare_rows * $row_dbu}]
    set kept 1
    foreach island $islands box $boxes {
        lassign $island other_x other_y
        lassign $box bx0 by0 bx1 by1
        set overlap [expr {$origin_x < $bx1 && $bx0 < $x1 && $origin_y < $by1 && $by0 < $y1}]
        if {$overlap || ($moved > 0 && abs($centre_x - $other_x) + abs($centre_y - $other_y) < $min_gap)} {
            set kept 0
            break
        }
    }
    if {!$kept} {
        puts [format "flow: grid point %d,%d at %.2f %.2f dropped beside another island" $column $grid_row [microns $x] [microns $y]]
        continue
    }
    lappend islands [list $centre_x $centre_y $column $grid_row $origin_x $origin_y $moved]
    lappend boxes [list $origin_x $origin_y $x1 $y1]
}

# Order the islands by place, south to north and west to east, and name them by that order
set islands [lsort -integer -index 1 [lsort -integer -index 0 $islands]]

# Make, place and tie each island
# Every input goes to the island's own tie cells and every output stays open. The gates, flip-flops and tie nets
# are dont_touch, so that repair neither uses, resizes, splits nor removes them and tie repair leaves them alone.
set number 0
foreach island $islands {
    lassign $island centre_x centre_y column grid_row origin_x origin_y moved
    set name [format "%s%02d" $spare_prefix $number]
    set nets [dict create]
    foreach level {high low} {
        set net [odb::dbNet_create $block ${name}_tie_$level]
        $net setSigType SIGNAL
        dict set nets $level $net
    }
    set instances {}
    foreach cell $layout {
        lassign $cell master_name index level row offset
        set master [$db findMaster $master_name]
        regexp {^([A-Z0-9]+?)x} $master_name -> kind
        if {$level eq "tie"} {
            set inst_name [format "%s_%s" $name [string tolower $kind]]
        } else {
            set inst_name [format "%s_%s_%d" $name [string tolower $kind] $index]
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        set row_y [expr {$origin_y + $row * $row_dbu}]
        $inst setOrient [dict get $orient $row_y]
        $inst setLocation [expr {$origin_x + $offset}] $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$level eq "tie"} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [dict get $nets [expr {$master_name eq $spare_tie_high ? "high" : "low"}]]
                }
            } elseif {[$iterm isInputSignal]} {
                # Flip-flops hold clock and data low, so they never see an edge
                $iterm connect [dict get $nets $level]
            }
        }
        $inst setDoNotTouch 1
        lappend instances $inst
    }
    dict for {level net} $nets { $net setDoNotTouch 1 }
    puts [format "flow: %s at %7.2f %7.2f, grid point %d,%d moved %.2f um, %d cells" $name \
        [microns $origin_x] [microns $origin_y] $column $grid_row [microns $moved] [llength $instances]]
    incr number
}
puts "flow: $number islands of [llength $layout] cells, [expr {$number * [llength $layout]}] spare cells"

# Connect the supplies and check the layout
global_connect
check_supplies
check_macros

save_stage 7_1_spares
