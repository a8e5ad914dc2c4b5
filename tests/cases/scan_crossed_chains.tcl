# The top's register-domain chain cut short to end on a synchronizer's first stage, with its
# old tail feeding the last core chain, for scripts/scan_shift.sh to reject: one chain then
# mixes clk_reg and clk_core and another ends on the capture flop of a crossing.
#   scripts/scan_shift.sh amu DATABASE=build/amu/7_place.odb EDIT=tests/cases/scan_crossed_chains.tcl
set first_stage [$block findInst regport.ack_sync.stage1_q_reg]
set out_buffer [$block findInst scan_out_43_buffer]
if { $first_stage eq "NULL" || $out_buffer eq "NULL" } {
  error "this case needs the top's register port synchronizer and the buffer at scan_out\[43\]"
}

# first scan flop behind scan_in[42], through buffers
set net [[$block findBTerm {scan_in[42]}] getNet]
set head ""
for { set depth 0 } { $depth < 16 && $head eq "" } { incr depth } {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI" } {
      set head [$iterm getInst]
    } elseif { [string match BUF* [$master getName]] && [$iterm getIoType] eq "INPUT" } {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if { $head eq "" } {
  error "no scan flop behind scan_in\[42\]"
}

set buffer_input [$out_buffer findITerm A]
set old_tail [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect [[$first_stage findITerm QN] getNet]
set scan_input [$head findITerm SI]
$scan_input disconnect
$scan_input connect $old_tail
puts "scan_out\[43\] now follows [$first_stage getName], and [$head getName] the old end of chain 43"
