# Chain 1 fed from the end of chain 0 instead of from scan_in[1], for scripts/scan_shift.sh to
# reject: the joined chain is twice the length limit and starts on another chain's port.
#   scripts/scan_shift.sh amu_slice DATABASE=build/amu_slice/7_place.odb EDIT=tests/cases/scan_joined_chains.tcl

# first scan flop behind a port, through buffers
proc first_flop { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI" } {
        return [$iterm getInst]
      }
      if { [string match BUF* [$master getName]] && [$iterm getIoType] eq "INPUT" } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next eq "" } {
      break
    }
    set net $next
  }
  error "no scan flop behind [$net getName]"
}

# last scan flop ahead of a port, through buffers
proc last_flop { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        return $inst
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  error "no scan flop ahead of [$net getName]"
}

set head [first_flop [[$block findBTerm {scan_in[1]}] getNet]]
set tail [last_flop [[$block findBTerm {scan_out[0]}] getNet]]
set scan_input [$head findITerm SI]
$scan_input disconnect
$scan_input connect [[$tail findITerm QN] getNet]
puts "[$head getName] now follows [$tail getName]"
