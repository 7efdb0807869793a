# Scan flop swap

source flow/settings.tcl
source flow/stage.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each plain rising-edge flop for its scan twin
# Flops with an asynchronous reset have no twin and stay plain, and so do the first stages of synchronizers, which must never sit in a chain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[string match *stage1_q* $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    incr swapped
}
puts "flow: $swapped flops swapped for scan flops, $kept synchronizer first stages left plain"

save_stage 2_scan_swap
