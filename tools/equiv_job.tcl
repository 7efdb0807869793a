#!/usr/bin/env tclsh
# Equivalence job for eqcheck

lassign $argv top libraries threads registers
set quoted [join [lmap lib $libraries { format "'%s'" $lib }] ", "]

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/placed.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[$quoted\]"
# Free registers: the candidate's outputs and macro pins from any power-up, one way. Paired: register by register.
if {$registers eq "paired"} {
    puts "registers: paired"
} else {
    puts "mode: replace"
}
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['mc_clk', 'lane0_clk', 'lane1_clk', 'hclk'\]"
# Several clocks: glitch and crossing rules are left to the sign-off crossings check.
puts "control_rule: off"
# Scan muxes are compared in functional mode.
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: 1500"
puts "report_json: equiv.json"
puts "log_file: equiv.log"
