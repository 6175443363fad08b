# A damaged netlist for the lockstep check: the output buffer of vout1_data[19] takes the net that
# feeds vout1_data[18], so bit 9 of link 1's C word repeats bit 8.
lassign $argv source_file damaged_file
set file [open $source_file]
set text [read $file]
close $file

proc output_buffer {text port} {
  set pattern "sg13g2_buf_\\w+\\s+\\S+\\s*\\(\[^;\]*\\.X\\s*\\(\\s*[string map {[ \\[ ] \\]} $port]\\s*\\)\[^;\]*;"
  if {![regexp -indices $pattern $text range]} {
    error "no buffer on $port"
  }
  set statement [string range $text {*}$range]
  if {![regexp {\.A\s*\(\s*(\\\S+\s|[^()]*?)\s*\)} $statement -> net]} {
    error "buffer without input: $statement"
  }
  return [list $range $statement $net]
}

lassign [output_buffer $text "vout1_data\[18\]"] -> -> source_net
lassign [output_buffer $text "vout1_data\[19\]"] range statement own_net
if {$own_net eq $source_net} {
  error "vout1_data\[19\] and vout1_data\[18\] already share $own_net"
}
regsub {\.A\s*\([^()]*\)} $statement ".A($source_net)" damaged
set text [string replace $text {*}$range $damaged]
puts "vout1_data\[19\] buffer moved from $own_net to $source_net"

set file [open $damaged_file w]
puts -nonewline $file $text
close $file
