# Hand-off corner libraries

# Typical corner
# The flow itself times only the slow and fast corners, so the typical list is kept here, in the flow's order.
set typical_libs {}
foreach vt {LVT RVT SLVT} {
    lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {INVBUF_%s_TT_nldm_220122 SIMPLE_%s_TT_nldm_211120 AO_%s_TT_nldm_211120 OA_%s_TT_nldm_211120} {
        lappend typical_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}

# Return the cell libraries of a corner
# The macros have a typical view only, which every corner reads after these, as the flow does.
proc corner_libraries {corner} {
    switch -- $corner {
        slow { return $::slow_libs }
        typical { return $::typical_libs }
        fast { return $::fast_libs }
    }
    error "handoff: no libraries for the corner $corner"
}
