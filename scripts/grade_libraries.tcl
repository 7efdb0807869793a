# Grade timing libraries

# Copy a sequential library with the clock gates' output arcs made unconditional
# The kit conditions the ICG cells' CLK to GCLK arcs on their enables. With test_mode held at 1 by case analysis
# the timer then passes only the falling clock edge, and every gated register of shift mode goes unclocked.
proc gate_arcs_free {library folder} {
    file mkdir $folder
    set copy $folder/[file tail $library]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $library]} { return $copy }
    set in [open $library]
    set text [read $in]
    close $in
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} { error "libraries: no gated clock arcs in $library" }
    set out [open $copy.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.tmp $copy
    return $copy
}

# Read one corner's cell libraries and the macros' typical views
proc read_grade_libraries {corner folder} {
    global slow_libs fast_libs macro_libs
    set libraries [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
    foreach library $libraries {
        if {[string match *_SEQ_* [file tail $library]]} { set library [gate_arcs_free $library $folder] }
        read_liberty $library
    }
    foreach library $macro_libs { read_liberty $library }
}
