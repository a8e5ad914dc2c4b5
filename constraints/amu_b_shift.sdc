# Lamballe-AMU top, revision B, scan shift mode (ps, fF)

# Revision A's constraints already time the torus ports at revision B's 550 ps, and channel 3 keeps its
# 400 ps at its new pins on the north edge, so revision B reads them unchanged.
source constraints/amu_shift.sdc
