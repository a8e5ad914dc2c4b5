# Lamballe-AMU top, constant partition outputs (sign-off, both modes)

# Each slice ties six departure-record bits to 0 (the two top bits of each
# rebased coordinate), and its timing view gives those pins no arc, so the
# exchange inputs that they feed would be left unconstrained. The constant is
# stated at those inputs instead. Only sign-off reads this file.
foreach port {0 1 2 3} {
  foreach bit {24 25 50 51 88 89} {
    set_case_analysis 0 [get_pins "exchange/dep${port}_data\[$bit\]"]
  }
}
