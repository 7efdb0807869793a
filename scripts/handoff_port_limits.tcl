# Port limits of the routed block

source flow/settings.tcl
source scripts/handoff_corners.tcl
set corner $::env(HANDOFF_CORNER)
set stage $::env(HANDOFF_STAGE)
set out_file $::env(HANDOFF_LIMITS)
set corner_libs [corner_libraries $corner]
set_thread_count $thread_count

# Load the flat layout of one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_def $build_dir/$stage.def
read_spef $build_dir/$stage.spef
puts "limits: flat $stage at the $corner corner"

# Read the constraints without drivers, every port budget counted from the clock's edge at the pin
rename source ::real_source
proc source {args} {
    uplevel 1 [list ::real_source {*}$args]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} { list -clock $clock }
    }
}
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc
rename source {}
rename ::real_source source

# Turn a path into the check the model would need
# The model sees the clock at its pin with no slew and no insertion, so its setup is the data path less the
# capture clock's insertion plus the register's setup, and its hold the other way round. The path ends report
# seconds, the points picoseconds.
proc model_check {path side} {
    set at_port [get_property [lindex [get_property $path points] 0] arrival]
    set data [expr {[$path data_arrival_time] * 1e12 - $at_port}]
    set clock [expr {[$path target_clk_delay] * 1e12}]
    set margin [expr {[$path margin] * 1e12}]
    expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}
}

# Measure every input check and output arrival
# One search gives the worst path of each group. Paths under set_max_delay fall in their own group and are left
# out, since they ignore clock latency.
set out [open $out_file w]
puts $out "# port clock check transition ps, flat $stage at the $corner corner, no slew on any port, the constraints' load"
set counts {inputs 0 outputs 0}
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach name [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$name in $clocks} continue
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_[expr {$input ? "from" : "to"}] $port -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            set worst {}
            set stricter [expr {!$input && $side eq "min" ? -1 : 1}]
            foreach path $ends {
                if {[$path is_path_delay] || [$path target_clk] eq "NULL"} continue
                set clock [get_name [$path target_clk]]
                if {$clock ni $clocks} continue
                if {$input && [$path is_check]} {
                    set value [model_check $path $side]
                } elseif {!$input && [$path is_output_delay]} {
                    set value [expr {[$path data_arrival_time] * 1e12}]
                } else {
                    continue
                }
                # Keep the stricter of two paths against one clock, as the model has one table for both
                if {![dict exists $worst $clock] || $stricter * ($value - [dict get $worst $clock]) > 0} {
                    dict set worst $clock $value
                }
            }
            set kind [expr {$input ? ($side eq "max" ? "setup" : "hold") : $side}]
            foreach clock [lsort [dict keys $worst]] {
                puts $out [format "%s %s %s %s %.3f" $name $clock $kind $transition [dict get $worst $clock]]
                dict incr counts [expr {$input ? "inputs" : "outputs"}]
            }
        }
    }
}
close $out
puts "limits: [dict get $counts inputs] input checks and [dict get $counts outputs] output arrivals into [file tail $out_file]"

# Show one path of each kind in full
report_checks -from [get_ports {haddr[5]}] -path_delay min -format full_clock_expanded
report_checks -to [get_ports hreadyout] -path_delay max
report_checks -from [get_ports wr_ready] -path_delay max -format full_clock_expanded
