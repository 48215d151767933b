#!/usr/bin/env tclsh
# Copy of a flat netlist with one output port turned into a plain wire, for
# an equivalence check that leaves that port out
#   tclsh flow/drop_port.tcl NETLIST PORT > COPY

lassign $argv path port
set channel [open $path r]
set text [read $channel]
close $channel

# Port list of the module header
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set count [regsub -all "(\[(,\]\\s*)${port}(\\s*\[,)\])" $header {\1\2} header]
regsub -all {,\s*,} $header {,} header
regsub -all {\(\s*,} $header {(} header
regsub -all {,\s*\)} $header {)} header
if {$count != 1} {
  puts stderr "drop_port: $port is not in the port list of $path"
  exit 1
}

# Declaration
set body [string range $text [expr {$header_end + 1}] end]
set declaration "(\n\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s+)?)${port}\\s*;"
if {[regsub $declaration $body "\\1wire\\2$port;" body] != 1} {
  puts stderr "drop_port: no output declaration of $port in $path"
  exit 1
}
puts -nonewline "$header$body"
