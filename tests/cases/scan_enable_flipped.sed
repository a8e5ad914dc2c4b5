# Every scan flop with the polarity of SE flipped, for scripts/proofs/scan_capture.sh to reject: such a
# cell takes SI with SE at 0, so the functional setup cuts on the scan ports would hide real paths.
#   scripts/proofs/scan_capture.sh CELL_EDIT=tests/cases/scan_enable_flipped.sed build/amu_slice/final.v
s/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * SE) + (!D * !SI) + (!SE * !SI)"/
