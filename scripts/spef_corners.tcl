# Worst slack of each clock at each corner, with the parasitics read once or once for each corner
#
# The revised notes on the flow's traps say that a timer with two corners loaded may apply parasitics that are
# read once to one corner only, which moves the fast corner's hold. This script loads a routed stage at the slow and
# fast corners, reads its SPEF as SPEF_READ says (once: one read_spef without a corner; each: one read_spef for
# each corner; slow: one read_spef for the slow corner only, the trap itself, for the demonstration) and prints the worst setup and hold slack of each clock at each corner, one line each:
#     spef: READ CORNER setup|hold CLOCK SLACK_PS ENDPOINT
# make spef-corners runs it the first two ways and fails where their lines differ.

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : "15_eco"}]
set read_mode $::env(SPEF_READ)
if {$read_mode ni {once each slow}} { error "spef: SPEF_READ must be once, each or slow, not $read_mode" }
if {![file readable $build_dir/$stage.spef]} { error "spef: cannot read $build_dir/$stage.spef" }

load_corner_stage $stage
read_propagated_constraints
if {$read_mode eq "once"} {
    read_spef $build_dir/$stage.spef
} elseif {$read_mode eq "each"} {
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$stage.spef }
} else {
    read_spef -corner slow $build_dir/$stage.spef
}

set lines 0
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
            set clock [get_property [get_property $path_end endpoint_clock] full_name]
            set endpoint [get_full_name [get_property $path_end endpoint]]
            puts [format "spef: %s %s %s %s %.2f %s" $read_mode $corner $check $clock \
                [get_property $path_end slack] $endpoint]
            incr lines
        }
    }
}
if {$lines == 0} { error "spef: no path was found on $stage" }
puts "spef: $lines lines from $build_dir/$stage.spef read $read_mode"
