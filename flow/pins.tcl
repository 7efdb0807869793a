# Pin placement

source flow/settings.tcl
source flow/stage.tcl
load_stage 4_taps
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc pin_group {edge low high pins} {
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -group -order -pin_names $pins
    puts [format "flow: %3d pins on the %s edge from %.1f to %.1f um" [llength $pins] $edge $low $high]
}

# Lane 0 on the north half of the west edge, lane 1 on the south half, clocks in the middle of each
if {[llength $lane0_pin_span] == 0} { set lane0_pin_span [list [expr {$middle_y + 4}] [expr {$die_height - 4}]] }
if {[llength $lane1_pin_span] == 0} { set lane1_pin_span [list 4 [expr {$middle_y - 4}]] }
pin_group left {*}$lane0_pin_span \
    [concat [lrange [bus lane0_data 48] 0 23] lane0_rst_n lane0_clk lane0_valid [lrange [bus lane0_data 48] 24 47] lane0_credit]
pin_group left {*}$lane1_pin_span \
    [concat lane1_credit [lrange [bus lane1_data 48] 24 47] lane1_valid lane1_clk lane1_rst_n [lrange [bus lane1_data 48] 0 23]]

# Write port on the east edge beside the egress registers, wr_ready and wr_valid in its middle
# wr_ready arrives 550 ps into the cycle and enables about 560 registers, which settle 55 to 120 um up the edge.
# Left to the whole edge, the port was packed at 138 to 167 um, above them, so it is held to a window at their middle.
pin_group right {*}$write_port_span \
    [concat [lrange [bus wr_data 256] 0 127] wr_ready wr_valid [bus wr_cmd 40] [lrange [bus wr_data 256] 128 255]]

# Scheduler occupancy, AHB-Lite and the main clock on the south edge, mc_clk at its middle
pin_group bottom 10 30 [bus sched_occupancy 7]
pin_group bottom 34 [expr {$middle_x - 6}] \
    [concat hclk hresetn hsel hwrite hready [bus htrans 2] [bus hsize 3] [bus haddr 12] [bus hwdata 32] \
         hreadyout hresp [bus hrdata 32]]
pin_group bottom [expr {$middle_x - 3}] [expr {$middle_x + 3}] {mc_rst_n mc_clk}

# Test controls and scan ports on the north edge
pin_group top [expr {$middle_x - 30}] [expr {$middle_x + 30}] \
    [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

save_stage 5_pins
