# Two scan flops whose SE no longer follows scan_en through buffers, for scripts/proofs/scan_capture.sh to
# reject: the first tied high, so that it takes SI in functional mode too, and the middle one the OR of its
# old enable and its own D input, which scan_en at 0 does not hold low.
#   scripts/proofs/scan_capture.sh NETLIST_EDIT=tests/cases/scan_enable_logic.tcl build/amu_slice/final.v
set input [open $::env(INPUT)]
set text [read $input]
close $input

set flops [regexp -all -inline -indices {\mSDF[HL]x\d+_ASAP7_75t_[A-Z]+\s+(?:\\\S+|\w+)\s*\([^;]*\);} $text]
if { [llength $flops] < 2 } {
  error "fewer than two scan flops in $::env(INPUT)"
}

# span of one pin's connection inside one instance
proc pin_span { text flop pin } {
  lassign $flop first last
  if { ![regexp -indices -start $first "\\.$pin\\s*\\((\[^()\]*)\\)" $text -> span] || [lindex $span 1] > $last } {
    error "no $pin connection in [string range $text $first [expr { $first + 80 }]]"
  }
  return $span
}

proc instance_name { text flop } {
  regexp {^\S+\s+(\\\S+|\w+)} [string range $text {*}$flop] -> name
  return $name
}

set tied [lindex $flops 0]
set gated [lindex $flops [expr { [llength $flops] / 2 }]]
set tied_span [pin_span $text $tied SE]
set gated_span [pin_span $text $gated SE]
set old_enable [string range $text {*}$gated_span]
set data [string range $text {*}[pin_span $text $gated D]]
set tied_name [instance_name $text $tied]
set gated_name [instance_name $text $gated]

# Edits from the end of the file backwards, so that the spans ahead stay valid.
set gate "  OR2x2_ASAP7_75t_L scan_case_or (.A($old_enable), .B($data), .Y(scan_case_enable));\n"
set end [string last "endmodule" $text]
set text "[string range $text 0 $end-1]$gate[string range $text $end end]"
set text [string replace $text {*}$gated_span scan_case_enable]
set text [string replace $text {*}$tied_span "1'b1"]
set header_end [string first ";" $text [string first "module " $text]]
set text [string replace $text $header_end $header_end ";\n  wire scan_case_enable;"]

file mkdir [file dirname $::env(OUTPUT)]
set output [open $::env(OUTPUT) w]
puts -nonewline $output $text
close $output
puts "SE of $tied_name tied high, SE of $gated_name from scan_case_or"
