#!/usr/bin/env tclsh
# Scan outputs off a netlist copy

lassign $argv source target
set text [read [open $source]]

# Drop the ports from the module header and keep their nets as wires
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub -all {,\s*scan_out\s*(?=[,)])} $header "" header
regsub {\(\s*scan_out\s*,} $header "(" header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\n\s*output\s+\[7:0\]\s+scan_out;} $body "\n wire \[7:0\] scan_out;" body]} {
    error "no scan_out declaration in $source"
}
set out [open $target w]
puts -nonewline $out "$header$body"
close $out
puts "strip_scan_outputs: wrote $target"
