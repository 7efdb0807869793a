# Power grid

source flow/settings.tcl
source flow/stage.tcl
load_stage 2_scan_swap

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh over the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.2 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 2.0 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 2.0 -pitch $m9_pitch -offset 2.0

# Feed each rail from its end beside a macro too
# The straps of the regular pitch fall in the row cut beside a macro, so the last few um of each rail there hang
# from one via. A strap pair just inside each row end beside a macro joins those stubs from both ends.
if {[info exists rail_end_gap]} {
    set core [[ord::get_db_block] getCoreArea]
    set core_west_edge [ord::dbu_to_microns [$core xMin]]
    set core_east_edge [ord::dbu_to_microns [$core xMax]]
    set row_ends {}
    foreach row [[ord::get_db_block] getRows] {
        set west [ord::dbu_to_microns [[$row getBBox] xMin]]
        set east [ord::dbu_to_microns [[$row getBBox] xMax]]
        if {$west > $core_west_edge + 0.01} { dict set row_ends [format %.3f [expr {$west + $rail_end_gap}]] 1 }
        if {$east < $core_east_edge - 0.01} {
            dict set row_ends [format %.3f [expr {$east - $rail_end_gap - 2 * $m5_width - 0.072}]] 1
        }
    }
    foreach x [lsort -real [dict keys $row_ends]] {
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch [expr {$core_east_edge - $core_west_edge}] \
            -offset [expr {$x - $core_west_edge}] -number_of_straps 1
    }
    puts "flow: [dict size $row_ends] M5 strap pairs at row ends beside the macros"
}

# Add M8 straps across the macro columns, midway between the mesh's own
if {[info exists m8_column_straps] && $m8_column_straps} {
    set span_south Inf
    set span_north -Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} continue
        set span_south [expr {min($span_south, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
        set span_north [expr {max($span_north, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
    set core_south_edge [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
    set first [expr {2.0 + $m8_pitch / 2 + ceil(($span_south - $core_south_edge - 2.0 - $m8_pitch / 2) / $m8_pitch) * $m8_pitch}]
    set count [expr {int(floor(($span_north - $core_south_edge - $first - $m8_width) / $m8_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 2.0 -pitch $m8_pitch -offset $first -number_of_straps $count
    puts [format "flow: %d M8 strap pairs from %.2f um over the macro columns at %.2f to %.2f um" \
        $count [expr {$core_south_edge + $first}] $span_south $span_north]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Strap the macros' M4 supply pins from M5, with denser M7 over the columns
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_macro_width -spacing 0.072 -pitch $m5_macro_pitch -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width $m7_macro_width -spacing 0.2 -pitch $m7_macro_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power_grid
