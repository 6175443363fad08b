# A damaged top for the reset domain check: both crossing resets go back to the AND of the two
# pins, asserted at once in each domain.
lassign $argv source_file damaged_file
set file [open $source_file]
set text [read $file]
close $file

set count 0
foreach instance {u_video_cross_reset_sync u_fabric_cross_reset_sync} {
  set pattern "($instance \\(\[^;\]*\\.rst_in_n\\s*)\\(\[^()\]*\\)(\[^;\]*\\.rst_clocked_n\\s*)\\(\[^()\]*\\)"
  incr count [regsub $pattern $text {\1(rst_video_n \& rst_fabric_n)\2(1'b1)} text]
}
if {$count != 2} {
  error "$source_file: $count of 2 crossing reset synchronizers found"
}
puts "crossing resets asserted at once by both pins"

set file [open $damaged_file w]
puts -nonewline $file $text
close $file
