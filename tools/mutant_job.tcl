#!/usr/bin/env tclsh
# Equivalence job for eqcheck: a changed module against its source, both from reset

lassign $argv top libraries threads wall
set quoted [join [lmap lib $libraries { format "'%s'" $lib }] ", "]

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/changed.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[$quoted\]"
# Registers free, both designs from one reset cycle: states that no run from reset reaches do not count.
puts "mode: reset"
puts "reset: {rst: 1}"
puts "reset_cycles: 1"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: $wall"
puts "report_json: equiv.json"
puts "log_file: equiv.log"
