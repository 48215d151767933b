#!/usr/bin/env tclsh
# Writes design.json from the RTL folder and the testbench's list of runs
#   tclsh flow/design_json.tcl > design.json

set rtl [lsort [glob rtl/*.v]]
set bench_files {tb/csidma_ref.sv tb/csidma_scoreboard.sv tb/csidma_agents.sv tb/csidma_tb.sv}
foreach path $bench_files {
  if {![file exists $path]} {
    puts stderr "design_json: $path is missing"
    exit 1
  }
}

# Runs, as the testbench's case statement names them
set channel [open tb/csidma_tb.sv r]
set text [read $channel]
close $channel
set runs {}
foreach {match name} [regexp -all -inline {\n\s*"([a-z_0-9]+)":\s*test_} $text] {
  # The random reset run starts from a random state, as its name says
  if {$name eq "resets_random"} {
    lappend runs "+test=$name +verilator+rand+reset+2"
  } else {
    lappend runs "+test=$name"
  }
}
if {[llength $runs] == 0 || [llength $runs] > 12} {
  puts stderr "design_json: [llength $runs] runs found in tb/csidma_tb.sv"
  exit 1
}

proc quoted {items} {
  return "\[[join [lmap item $items {string cat \" $item \"}] {, }]\]"
}

puts "{"
puts "  \"top\": \"csidma\","
puts "  \"files\": [quoted $rtl],"
puts "  \"inc\": \[\],"
puts "  \"clocks\": \[{\"port\": \"core_clk\", \"period_ns\": 1.0, \"target_ns\": 1.0},"
puts "             {\"port\": \"rx_clk\", \"period_ns\": 3.2, \"target_ns\": 3.2}\],"
puts "  \"reset\": {\"port\": \"core_rst_n\", \"active\": \"low\", \"sync\": false},"
puts "  \"more_resets\": \[{\"port\": \"rx_rst_n\", \"active\": \"low\", \"sync\": false}\],"
puts "  \"bench\": {\"top\": \"csidma_tb\", \"files\": [quoted $bench_files], \"inc\": \[\"tb\"\], \"data\": \[\],"
puts "            \"seconds\": 40, \"timescale\": \"1ns/1ps\","
puts "            \"plusargs\": [quoted $runs]},"
puts "  \"spec\": \"doc/spec.rst\","
puts "  \"model\": \"tb/csidma_ref.sv\","
puts "  \"macros\": \[\"fakeregfile_128x64\", \"fakeram7_128x64\", \"fakeregfile_32x46\"\],"
puts "  \"platform\": \"asap7\","
puts "  \"flow\": {\"config\": \"Makefile\", \"sdc\": \[\"constraints/func.sdc\"\]},"
puts "  \"goal\": {\"figure\": \"area\", \"claimed\": null},"
puts "  \"lineage\": {\"kind\": \"own\", \"documents\": \[\]}"
puts "}"
