# Scan flop functions from one Liberty file, two copies at a time (yosys -c)
yosys -import

set work $::env(WORK)
read_liberty -ignore_miss_func $::env(LIBERTY)
design -save cells

foreach cell $::env(CELLS) {
  design -load cells

  # full model with its pins
  select -assert-min 1 "$cell/t:\$_DFF*"
  foreach pin {CLK D SE SI} {
    select -assert-count 1 "$cell/i:$pin"
  }
  select -assert-count 1 "$cell/o:QN"

  # two copies apart in SI only
  set miter [open $work/$cell.sv w]
  puts $miter "module capture_miter (input CLK, D, SE, SI_A, SI_B, output QN_A, QN_B);
  $cell first (.CLK(CLK), .D(D), .SE(SE), .SI(SI_A), .QN(QN_A));
  $cell second (.CLK(CLK), .D(D), .SE(SE), .SI(SI_B), .QN(QN_B));
  always @* assert (QN_A == QN_B);
endmodule"
  close $miter
  read_verilog -formal -sv $work/$cell.sv
  hierarchy -top capture_miter
  yosys proc
  flatten
  chformal -lower
  select -assert-min 2 "t:\$_DFF*"
  select -assert-count 1 "t:\$assert"

  # The induction step starts from any two states with equal outputs, so the
  # proof covers every state the copies can share, not only the zero one.
  tee -q -o $work/$cell.func.log sat -tempinduct -prove-asserts -set SE 0 -set-init-zero -maxsteps 4 -timeout 60

  # SI must reach the state with SE at 1, or the model is not the cell's
  # and the proof above says nothing.
  tee -q -o $work/$cell.shift.log sat -seq 2 -prove-asserts -set SE 1 -set-init-zero -timeout 60
}
