// Phase sequencer of the migration step.
// A step runs idle or done, close, scan, drain, count, scatter, done. The slice reports are
// registered here and are only trusted a few cycles after a phase starts, because a level left
// over from the previous step takes that long to clear through the slice and our registers.
// Drain ends on the token rule: all 26 markers in, every atom accepted at rx written or dropped,
// our own markers handed to the ports and nothing left in the slices. The timeout and FORCE_END
// end it early and make count settle what is still in flight. STEP advances with the rise of
// step_done, and the marker mask stays clear until the markers checked against the old step
// have passed.
module amu_seq
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // step control
  input  logic step_start,
  input  logic start_request,
  input  logic force_end,
  input  logic [23:0] timeout,

  // slice reports
  input  logic [SLICES-1:0] chan_idle,
  input  logic [SLICES-1:0] scan_done,
  input  logic [SLICES-1:0] dep_empty,
  input  logic [SLICES-1:0] fifo_empty,
  input  logic [SLICES-1:0] count_ready,
  input  logic [SLICES-1:0] arr_written,

  // exchange reports
  input  logic markers_sent,
  input  logic [NEIGHBORS-1:0] marker_set,
  input  logic [PORTS-1:0] rx_atom,

  // steering and cell lists
  input  logic [2:0] drop_count,
  input  logic counts_done,
  input  logic [SLICES-1:0] scatter_complete,

  // phase and pulses
  output logic [2:0] phase,
  output logic scan_go,
  output logic count_go,
  output logic [SLICES-1:0] scatter_go,
  output logic settle_go,
  output logic settle,
  output logic send_markers,
  output logic step_done,

  // status
  output logic step_advance,
  output logic drain_timeout,
  output logic drain_forced,
  output logic [NEIGHBORS-1:0] marker_mask,
  output logic [10:0] atoms_accepted,
  output logic [10:0] atoms_settled
);

  // A slice level is trusted once it shows a slice cycle after the phase change: chan_idle
  // after its own flop and ours, the others also after the slice has registered our pulse,
  // with one cycle to spare.
  localparam int CLOSE_GUARD_CYCLES = 3;
  localparam int GUARD_CYCLES = 5;
  localparam int SCATTER_CYCLES = SLOTS + 8;

  // input registers
  logic step_start_q;
  logic [SLICES-1:0] chan_idle_q;
  logic [SLICES-1:0] scan_done_q;
  logic [SLICES-1:0] dep_empty_q;
  logic [SLICES-1:0] fifo_empty_q;
  logic [SLICES-1:0] count_ready_q;
  logic [SLICES-1:0] arr_written_q;
  logic markers_sent_q;
  logic [NEIGHBORS-1:0] marker_set_q;
  logic [PORTS-1:0] rx_atom_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start_q <= 1'b0;
      chan_idle_q <= '0;
      scan_done_q <= '0;
      dep_empty_q <= '0;
      fifo_empty_q <= '0;
      count_ready_q <= '0;
      arr_written_q <= '0;
      markers_sent_q <= 1'b0;
      marker_set_q <= '0;
      rx_atom_q <= '0;
    end else begin
      step_start_q <= step_start;
      chan_idle_q <= chan_idle;
      scan_done_q <= scan_done;
      dep_empty_q <= dep_empty;
      fifo_empty_q <= fifo_empty;
      count_ready_q <= count_ready;
      arr_written_q <= arr_written;
      markers_sent_q <= markers_sent;
      marker_set_q <= marker_set;
      rx_atom_q <= rx_atom;
    end
  end

  // cycles since the phase, or the scatter half, started
  logic [23:0] cycles_q;
  logic guard_passed;
  logic close_guard_passed;
  logic scatter_upper_q;
  logic count_go_sent_q;

  assign guard_passed = cycles_q >= 24'(GUARD_CYCLES);
  assign close_guard_passed = cycles_q >= 24'(CLOSE_GUARD_CYCLES);

  // drain end
  logic token_complete;
  logic [10:0] atoms_in_flight;
  logic timed_out;

  assign token_complete = (&marker_mask) && (atoms_in_flight == '0)
                       && (&dep_empty_q) && (&fifo_empty_q) && markers_sent_q && guard_passed;
  assign timed_out = (timeout != '0) && (cycles_q >= timeout);

  // next phase
  logic [2:0] phase_next;
  logic half_switch;

  always_comb begin
    phase_next = phase;
    half_switch = 1'b0;
    case (phase)
      PHASE_IDLE, PHASE_DONE: begin
        if (step_start_q || start_request) begin
          phase_next = PHASE_CLOSE;
        end
      end
      PHASE_CLOSE: begin
        if (close_guard_passed && (&chan_idle_q)) begin
          phase_next = PHASE_SCAN;
        end
      end
      PHASE_SCAN: begin
        if (guard_passed && (&scan_done_q)) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (token_complete || timed_out || force_end) begin
          phase_next = PHASE_COUNT;
        end
      end
      PHASE_COUNT: begin
        if (count_go_sent_q && counts_done) begin
          phase_next = PHASE_SCATTER;
        end
      end
      PHASE_SCATTER: begin
        if (cycles_q >= 24'(SCATTER_CYCLES)) begin
          if (!scatter_upper_q && scatter_complete[0] && scatter_complete[2]) begin
            half_switch = 1'b1;
          end
          if (scatter_upper_q && scatter_complete[1] && scatter_complete[3]) begin
            phase_next = PHASE_DONE;
          end
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  logic entering;
  logic entering_done;

  assign entering = phase_next != phase;
  assign entering_done = entering && (phase_next == PHASE_DONE);

  // STEP advances at the edge that raises step_done, so the receive ports' own copy of it is
  // new from the next edge on, the first at which step_done is high.
  assign step_advance = entering_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      cycles_q <= '0;
      scatter_upper_q <= 1'b0;
      count_go_sent_q <= 1'b0;
      scan_go <= 1'b0;
      count_go <= 1'b0;
      scatter_go <= '0;
      settle_go <= 1'b0;
      settle <= 1'b0;
      send_markers <= 1'b0;
      step_done <= 1'b0;
      drain_timeout <= 1'b0;
      drain_forced <= 1'b0;
    end else begin
      phase <= phase_next;
      if (entering || half_switch) begin
        cycles_q <= 24'd1;
      end else if (cycles_q != '1) begin
        cycles_q <= cycles_q + 24'd1;
      end
      if (entering) begin
        scatter_upper_q <= 1'b0;
      end else if (half_switch) begin
        scatter_upper_q <= 1'b1;
      end

      // pulses at entry
      scan_go <= entering && (phase_next == PHASE_SCAN);
      settle_go <= entering && (phase_next == PHASE_COUNT);
      scatter_go <= {half_switch, entering && (phase_next == PHASE_SCATTER),
                     half_switch, entering && (phase_next == PHASE_SCATTER)};
      step_done <= phase_next == PHASE_DONE;

      // drain exit, a timeout or FORCE_END in the last cycle flags the step even when the
      // token rule was met in that cycle too
      if (phase == PHASE_DRAIN && entering) begin
        settle <= timed_out || force_end;
        drain_timeout <= timed_out;
        drain_forced <= force_end;
      end else begin
        drain_timeout <= 1'b0;
        drain_forced <= 1'b0;
      end

      // counters are requested once every slice has settled its arrivals
      count_go <= (phase == PHASE_COUNT) && !count_go_sent_q && !count_go && guard_passed
               && (&count_ready_q);
      if (phase != PHASE_COUNT) begin
        count_go_sent_q <= 1'b0;
      end else if (count_go) begin
        count_go_sent_q <= 1'b1;
      end

      // markers once the scan is over and nothing is left to depart
      send_markers <= (phase == PHASE_DRAIN) && (phase_next == PHASE_DRAIN)
                   && (send_markers || ((&scan_done_q) && (&dep_empty_q)));
    end
  end

  // marker mask and atom counters, cleared at entry to done
  logic [3:0] accepted_increment;
  logic [3:0] settled_increment;

  always_comb begin
    accepted_increment = '0;
    for (int n = 0; n < PORTS; n++) begin
      accepted_increment = accepted_increment + 4'(rx_atom_q[n]);
    end
    settled_increment = 4'(drop_count);
    for (int s = 0; s < SLICES; s++) begin
      settled_increment = settled_increment + 4'(arr_written_q[s]);
    end
  end

  // Atoms still in flight when a step ends by timeout are written in the next step, so
  // the drain count runs across steps and only a reset clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atoms_in_flight <= '0;
    end else begin
      atoms_in_flight <= atoms_in_flight + 11'(accepted_increment) - 11'(settled_increment);
    end
  end

  // A marker sampled up to the edge that raises step_done is checked against the old STEP and
  // reaches marker_set_q up to three cycles later, so the mask is held clear for those cycles
  // and no marker of the old step counts for the next one.
  logic [2:0] done_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_entry_q <= '0;
    end else begin
      done_entry_q <= {done_entry_q[1:0], entering_done};
    end
  end

  // Atoms accepted in the cycle of entry to done belong to the next step, so they are kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_mask <= '0;
      atoms_accepted <= '0;
      atoms_settled <= '0;
    end else if (entering_done) begin
      marker_mask <= '0;
      atoms_accepted <= 11'(accepted_increment);
      atoms_settled <= 11'(settled_increment);
    end else begin
      marker_mask <= (done_entry_q != '0) ? '0 : marker_mask | marker_set_q;
      atoms_accepted <= atoms_accepted + 11'(accepted_increment);
      atoms_settled <= atoms_settled + 11'(settled_increment);
    end
  end

endmodule
