# Scan chain stitching

source flow/settings.tcl
source flow/stage.tcl
load_stage 6_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Order flops in horizontal strips, each strip in the opposite direction to the last
proc snake {flops strip downward} {
    set rows {}
    foreach inst $flops {
        lassign [location $inst] x y
        dict lappend rows [expr {int(floor($y / $strip))}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach key [lsort -integer {*}[expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
        set row [lsort -real -index 0 {*}[expr {$forward ? "-increasing" : "-decreasing"}] [dict get $rows $key]]
        foreach entry $row { lappend order [lindex $entry 1] }
        set forward [expr {!$forward}]
    }
    return $order
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "flow: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

# Find the net behind an input port's buffer, adding the buffer where the port has none
proc buffered_input {port} {
    global port_buffer
    set net [port_net $port]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    # Keep brackets out of the new names, since parasitics name a bus bit and an escaped name alike.
    set block [ord::get_db_block]
    set plain [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "input_buffer_$plain"]
    set inner [odb::dbNet_create $block "net_buffered_$plain"]
    foreach inst $loads {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $inner
}

# Drive an output port from a net, through the port's own buffer where it has one
proc drive_output {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                set input [[$iterm getInst] findITerm A]
                $input disconnect
                $input connect $net
                return
            }
        }
        $bterm disconnect
    }
    $bterm connect $net
}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} { error "flow: no clock port found for [$inst getName]" }
    dict lappend domains $clock $inst
}
dict for {clock flops} $domains { puts "flow: $clock has [llength $flops] scan flops" }

# Cut each clock's flops into bands from west to east, one chain a band
# Each chain runs south along the west half of its band and back north along the east half, so it ends near the scan pins.
set chains {}
set chain 0
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} { error "flow: no scan flops on $clock" }
    set flops [lsort -real -index 0 [lmap inst [dict get $domains $clock] { list [lindex [location $inst] 0] $inst }]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set half [expr {[llength $members] / 2}]
        set west [lmap entry [lrange $members 0 [expr {$half - 1}]] { lindex $entry 1 }]
        set east [lmap entry [lrange $members $half end] { lindex $entry 1 }]
        dict set chains $chain [list $clock [concat [snake $west 2.7 1] [snake $east 2.7 0]]]
        incr chain
    }
}
if {$chain != 8} { error "flow: $chain chains planned, the ports hold 8" }

# Stitch each chain from its scan input to its scan output
set listing [open $build_dir/scan_chains.txt w]
set output_gates {}
dict for {chain entry} $chains {
    lassign $entry clock flops
    set previous [buffered_input "$scan_in_port\[$chain\]"]
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
        puts $listing "$chain $clock $position [$inst getName]"
        incr position
    }

    # Drive the scan output from the last flop through a gate on the scan enable
    # The chains end on data flops with no reset, so the gate keeps the output at 0 in functional mode.
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm Y] connect $gated
    lassign [location [lindex $flops end]] gate_x gate_y
    $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
    $gate setPlacementStatus PLACED
    lappend output_gates $gate
    drive_output "$scan_out_port\[$chain\]" $gated
    puts "flow: chain $chain on $clock holds [llength $flops] flops, ends at [[lindex $flops end] getName] [location [lindex $flops end]]"
}
close $listing

# Remove the ties and buffers that drove the scan outputs and now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
    }
}
puts "flow: removed $removed cells left without loads"

# Build a buffer tree on the scan enable
# Leaves take runs of neighbouring flops in chain order, so each leaf buffer drives a compact group.
proc buffer_level {loads fanout master prefix} {
    set block [ord::get_db_block]
    set drivers {}
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set members [lrange $loads $first [expr {$first + $fanout - 1}]]
        # Name the net apart from its driver, because a netlist reader refuses a cell and a wire of one name.
        set buffer [odb::dbInst_create $block $master "${prefix}_$group"]
        set net [odb::dbNet_create $block "${prefix}_${group}_out"]
        [$buffer findITerm Y] connect $net
        set x 0.0
        set y 0.0
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
            lassign [location [$iterm getInst]] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set count [llength $members]
        $buffer setLocation [ord::microns_to_dbu [expr {$x / $count}]] [ord::microns_to_dbu [expr {$y / $count}]]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
        incr group
    }
    return $drivers
}
set leaves {}
dict for {chain entry} $chains {
    foreach inst [lindex $entry 1] { lappend leaves [$inst findITerm SE] }
}
foreach gate $output_gates { lappend leaves [$gate findITerm B] }
set level 0
set loads $leaves
while {[llength $loads] > $scan_enable_fanout} {
    set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf : $scan_enable_trunk}]]
    set loads [buffer_level $loads $scan_enable_fanout $master "scan_enable_buffer_$level"]
    puts "flow: scan enable level $level has [llength $loads] buffers"
    incr level
}
set scan_enable [buffered_input $scan_enable_port]
foreach iterm $loads { $iterm connect $scan_enable }

# Check the stitched design
global_connect
read_checked_constraints
check_supplies
check_macros
check_constraints

save_stage 7_scan_stitch
