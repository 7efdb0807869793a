# Floorplan

source flow/settings.tcl
source flow/stage.tcl

# Read the netlist
set_thread_count $thread_count
read_libraries
read_verilog $netlist
link_design $top
read_checked_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive the outline from the netlist
# Each side is rounded up on its own, the width to the core grid and the height to a pair of rows.
if {[info exists outline_derived] && $outline_derived} {
    set exact_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set exact_width [expr {sqrt($exact_area / $aspect_ratio)}]
    set exact_height [expr {$aspect_ratio * $exact_width}]
    set core_width [format %.3f [expr {ceil($exact_width / $core_grid_x - 1e-6) * $core_grid_x}]]
    set core_height [format %.3f [expr {ceil($exact_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]]
    set die_width [format %.3f [expr {$core_width + 2 * $core_margin}]]
    set die_height [format %.3f [expr {$core_height + 2 * $core_margin}]]
    puts [format "flow: core at %.0f%% %.2f x %.2f um (%.0f um2), on the grid %.3f x %.3f um, die %.3f x %.3f um" \
        [expr {100.0 * $target_utilization}] $exact_width $exact_height $exact_area $core_width $core_height $die_width $die_height]
}

# Report the netlist's utilization of the core
puts [format "flow: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um (%.0f um2)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "flow: starting utilization %.1f%% against %.0f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $target_utilization}]]
set figures [open $build_dir/floorplan_figures.txt w]
puts $figures "cell_area $cell_area\nmacro_area $macro_area\ncore_width $core_width\ncore_height $core_height"
puts $figures "die_width $die_width\ndie_height $die_height"
if {[info exists outline_derived] && $outline_derived} {
    puts $figures "exact_area $exact_area\nexact_width $exact_width\nexact_height $exact_height"
}
close $figures
puts "flow: wrote $build_dir/floorplan_figures.txt"

# Make the die and rows
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros of one unit, in bank order
proc unit_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
            lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
            unset -nocomplain index
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Place one macro on the track grid, never west or south of the point given
proc put_macro {inst x y orientation} {
    global macro_grid_x macro_grid_y
    set x [expr {ceil($x / $macro_grid_x - 1e-6) * $macro_grid_x}]
    set y [expr {ceil($y / $macro_grid_y - 1e-6) * $macro_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "flow: %-40s %-20s at %7.3f %7.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
    return [list $x $y]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set core_west $core_margin
set core_south $core_margin
set core_north [expr {$core_margin + $core_height}]
set core_east [expr {$core_margin + $core_width}]

# Place the stream tables in the lane corners, pins facing east
# The pins are on the west edge in R0, so MY turns them to the east.
set stream0 [unit_macros fakeregfile_64x64 *u_stream0*]
set stream1 [unit_macros fakeregfile_64x64 *u_stream1*]
if {[llength $stream0] != 1 || [llength $stream1] != 1} {
    error "flow: expected one stream table per lane, found [llength $stream0] and [llength $stream1]"
}
lassign [macro_size $stream0] stream_width stream_height
put_macro $stream0 [expr {$core_west + $lane_strip}] [expr {$core_north - $stream_height - $macro_grid_y}] MY
put_macro $stream1 [expr {$core_west + $lane_strip}] $core_south MY

# Place the filter banks as two columns facing their common channel
set filter [unit_macros fakeregfile_128x64 *u_filter*]
if {[llength $filter] != 8} { error "flow: expected 8 filter banks, found [llength $filter]" }
lassign [macro_size [lindex $filter 0]] filter_width filter_height
set filter_south [expr {$core_south + ($core_height - 4 * $filter_height) / 2}]
if {$filter_south < $core_south} { error "flow: the filter columns are taller than the core" }
set filter_west [expr {$core_west + $filter_x}]
foreach bank [lrange $filter 0 3] {
    lassign [put_macro $bank $filter_west $filter_south MY] filter_west filter_south
    set filter_south [expr {$filter_south + $filter_height}]
}
set filter_south [expr {$filter_south - 4 * $filter_height}]
set filter_east_column [expr {$filter_west + $filter_width + $filter_channel}]
foreach bank [lrange $filter 4 7] {
    lassign [put_macro $bank $filter_east_column $filter_south R0] filter_east_column filter_south
    set filter_south [expr {$filter_south + $filter_height}]
}

# Place the coalescer banks back to back with the filter, facing their own channel
set coal [unit_macros fakeram_256x64 *u_coal*]
if {[llength $coal] != 8} { error "flow: expected 8 coalescer banks, found [llength $coal]" }
lassign [macro_size [lindex $coal 0]] coal_width coal_height
set coal_west [expr {$filter_east_column + $filter_width}]
set coal_east_column [expr {$coal_west + $coal_width + $coal_channel}]
# Stacked banks keep a small gap, because their M4 pin shapes break spacing where they abut.
set coal_south [expr {floor(($core_north - 4 * $coal_height - 3 * $coal_gap) / $macro_grid_y) * $macro_grid_y}]
set row_south $coal_south
foreach bank [lrange $coal 0 3] {
    lassign [put_macro $bank $coal_west $row_south MY] coal_west row_south
    set row_south [expr {$row_south + $coal_height + $coal_gap}]
}
set coal_east_column [expr {$coal_west + $coal_width + $coal_channel}]
set row_south $coal_south
foreach bank [lrange $coal 4 7] {
    lassign [put_macro $bank $coal_east_column $row_south R0] coal_east_column row_south
    set row_south [expr {$row_south + $coal_height + $coal_gap}]
}
set east_strip [expr {$core_east - $coal_east_column - $coal_width}]
puts [format "flow: egress strip %.2f um, batcher band %.2f um" $east_strip [expr {$coal_south - $core_south}]]
if {$east_strip < $min_tap_gap + 2 * $macro_halo} { error "flow: the egress strip is too narrow for tapped rows" }
if {$coal_south - $core_south < $min_tap_gap + 2 * $macro_halo} { error "flow: the batcher band is too narrow for tapped rows" }

# Fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block gaps too narrow for tapped rows
# Rows in such a gap would get no tap within reach, so no cell may sit there.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set edges [list \
    [list $core_west $core_south $core_west $core_north] \
    [list $core_east $core_south $core_east $core_north] \
    [list $core_west $core_south $core_east $core_south] \
    [list $core_west $core_north $core_east $core_north]]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
set blocked 0
set seen {}
foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b [concat [lrange $boxes [expr {[lsearch -exact $boxes $a] + 1}] end] $edges] {
        lassign $b bx0 by0 bx1 by1
        # Horizontal gap beside the macro
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$high > $low} {
            foreach {x0 x1} [list $ax1 $bx0 $bx1 $ax0] {
                set gap [expr {$x1 - $x0}]
                if {$gap > 0.01 && $gap < $min_tap_gap + 2 * $macro_halo} {
                    odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $low] \
                        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $high]
                    puts [format "flow: blockage %.2f %.2f %.2f %.2f" $x0 $low $x1 $high]
                    incr blocked
                }
            }
        }
        # Vertical gap above or below the macro
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$high > $low} {
            foreach {y0 y1} [list $ay1 $by0 $by1 $ay0] {
                set gap [expr {$y1 - $y0}]
                if {$gap > 0.01 && $gap < $min_tap_gap + 2 * $macro_halo} {
                    odb::dbBlockage_create $block [ord::microns_to_dbu $low] [ord::microns_to_dbu $y0] \
                        [ord::microns_to_dbu $high] [ord::microns_to_dbu $y1]
                    puts [format "flow: blockage %.2f %.2f %.2f %.2f" $low $y0 $high $y1]
                    incr blocked
                }
            }
        }
    }
}
puts "flow: $blocked placement blockages in narrow gaps"

report_design_area

save_stage 1_floorplan
