// Departure side: slice skid buffers, per-queue arbitration, flit packing
//
// Each slice's departures land in a two-entry skid buffer, so dep_ready comes
// from a flip-flop. Every cycle each queue grants one slice head in rotation,
// and the granted record moves to that slice's issue register while the grant
// is registered per queue; the next cycle the flit is packed and written. When
// send_markers is high and the skid buffers are empty, the 26 end markers are
// written behind the data, at most one per queue per cycle.
module xchg_depart
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SLICES-1:0] dep_valid,
  input  logic [SLICES-1:0][2:0] dep_port,
  input  logic [SLICES-1:0][5:0] dep_dest,
  input  logic [SLICES-1:0][RECORD_BITS-1:0] dep_data,
  output logic [SLICES-1:0] dep_ready,

  input  logic [2:0] node_x,
  input  logic [2:0] node_y,
  input  logic [2:0] node_z,
  input  logic [15:0] step,
  input  logic send_markers,
  output logic markers_sent,

  input  logic [PORTS-1:0] queue_read,
  output logic [PORTS-1:0] write_valid,
  output logic [PORTS-1:0][FLIT_BITS-1:0] write_flit
);

  localparam int ENTRY_BITS = 3 + 16 + 6 + RECORD_BITS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    MARKER_IDLE,
    MARKER_WRITE,
    MARKER_DONE
  } marker_state_t;

  // offset code of -1, 0, +1 for a row index 0, 1, 2
  function automatic logic [1:0] offset_code(input logic [1:0] row);
    case (row)
      2'd0: return OFFSET_MINUS;
      2'd1: return OFFSET_ZERO;
      default: return OFFSET_PLUS;
    endcase
  endfunction

  // number of end markers leaving on each port
  function automatic logic [3:0] marker_count(input int port);
    if (port == PORT_PLUS_X || port == PORT_MINUS_X) begin
      return 4'd9;
    end
    if (port == PORT_PLUS_Y || port == PORT_MINUS_Y) begin
      return 4'd3;
    end
    return 4'd1;
  endfunction

  // destination {dz, dy, dx} of a port's end marker number index
  function automatic logic [5:0] marker_dest(input int port, input logic [3:0] index);
    logic [1:0] dx;
    logic [1:0] dy;
    logic [1:0] dz;
    dx = OFFSET_ZERO;
    dy = OFFSET_ZERO;
    dz = OFFSET_ZERO;
    case (port)
      PORT_PLUS_X, PORT_MINUS_X: begin
        dx = (port == PORT_PLUS_X) ? OFFSET_PLUS : OFFSET_MINUS;
        dy = offset_code(2'(index % 4'd3));
        dz = offset_code(2'(index / 4'd3));
      end
      PORT_PLUS_Y, PORT_MINUS_Y: begin
        dy = (port == PORT_PLUS_Y) ? OFFSET_PLUS : OFFSET_MINUS;
        dz = offset_code(index[1:0]);
      end
      default: begin
        dz = (port == PORT_PLUS_Z) ? OFFSET_PLUS : OFFSET_MINUS;
      end
    endcase
    return {dz, dy, dx};
  endfunction

  // skid buffers
  logic [SLICES-1:0][1:0] skid_count;
  logic [SLICES-1:0][ENTRY_BITS-1:0] skid_head;
  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] accept;
  logic [SLICES-1:0] pop;
  logic [SLICES-1:0][PORTS-1:0] head_request;
  logic any_accept;
  logic skids_empty;

  always_comb begin
    any_accept = 1'b0;
    skids_empty = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      accept[slice] = dep_valid[slice] && ready_q[slice];
      any_accept = any_accept || accept[slice];
      skids_empty = skids_empty && skid_count[slice] == 2'd0;
    end
  end

  // step register
  // The step pins stand at the north end of the partition, and the step reaches every queue's header
  // and every skid entry, so we take it through a flip-flop first. It changes only between steps.
  logic [15:0] step_q;

  always_ff @(posedge clk) begin
    step_q <= step;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid
    logic [1:0] remaining;
    logic [1:0] count_next;
    logic head_load;
    logic spare_load;
    logic [ENTRY_BITS-1:0] incoming;
    logic head_enable;
    logic head_clock;
    logic spare_enable;
    logic spare_clock;
    logic [ENTRY_BITS-1:0] head_entry;
    logic [ENTRY_BITS-1:0] spare_entry;
    logic [2:0] next_head_port;
    logic [PORTS-1:0] request_next;

    // An atom carries the step in which it left its slot, even if it is queued after a
    // drain timeout has moved STEP on.
    assign incoming = {dep_port[slice], step_q, dep_dest[slice], dep_data[slice]};

    always_comb begin
      remaining = skid_count[slice] - 2'(pop[slice]);
      count_next = remaining + 2'(accept[slice]);
      head_load = (remaining == 2'd0 && accept[slice]) || (pop[slice] && skid_count[slice] == 2'd2);
      spare_load = accept[slice] && remaining == 2'd1;
    end

    // head request per port
    // The arbiters read which queue each head wants from this register, which follows the
    // head entry's port field, so the grant does not wait for the entry's decode.
    assign next_head_port = (skid_count[slice] == 2'd2) ? spare_entry[ENTRY_BITS-1-:3] : dep_port[slice];

    always_comb begin
      request_next = head_request[slice];
      if (count_next == 2'd0) begin
        request_next = '0;
      end else if (head_load) begin
        for (int port = 0; port < PORTS; port++) begin
          request_next[port] = next_head_port == 3'(port);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_count[slice] <= '0;
        ready_q[slice] <= 1'b0;
        head_request[slice] <= '0;
      end else begin
        skid_count[slice] <= count_next;
        ready_q[slice] <= count_next != 2'd2;
        head_request[slice] <= request_next;
      end
    end

    assign head_enable = head_load | !rst_n;
    assign spare_enable = spare_load | !rst_n;

    clock_gate head_gate (
      .clk(clk),
      .enable(head_enable),
      .test_enable(test_mode),
      .gated_clk(head_clock)
    );

    clock_gate spare_gate (
      .clk(clk),
      .enable(spare_enable),
      .test_enable(test_mode),
      .gated_clk(spare_clock)
    );

    always_ff @(posedge head_clock) begin
      head_entry <= (skid_count[slice] == 2'd2) ? spare_entry : incoming;
    end

    always_ff @(posedge spare_clock) begin
      spare_entry <= incoming;
    end

    assign skid_head[slice] = head_entry;
  end

  assign dep_ready = ready_q;

  // queue space
  // Space is taken at the grant and given back when the port reads the
  // entry, so a granted flit always finds room in the next cycle.
  logic [PORTS-1:0][QUEUE_BITS:0] queue_space;
  logic [PORTS-1:0] grant_any;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        queue_space[port] <= (QUEUE_BITS + 1)'(QUEUE_DEPTH);
      end else begin
        queue_space[port] <= queue_space[port] - (QUEUE_BITS + 1)'(grant_any[port]) + (QUEUE_BITS + 1)'(queue_read[port]);
      end
    end
  end

  // end marker sequencing
  marker_state_t marker_state;
  logic [PORTS-1:0][3:0] marker_index;
  logic [PORTS-1:0] marker_grant;
  logic markers_left;
  logic markers_sent_q;

  always_comb begin
    markers_left = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      marker_grant[port] = marker_state == MARKER_WRITE && marker_index[port] != marker_count(port) && queue_space[port] != '0;
      if (marker_index[port] + 4'(marker_grant[port]) != marker_count(port)) begin
        markers_left = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_state <= MARKER_IDLE;
      marker_index <= '0;
      markers_sent_q <= 1'b0;
    end else begin
      case (marker_state)
        MARKER_IDLE: begin
          if (send_markers && skids_empty && !any_accept) begin
            marker_state <= MARKER_WRITE;
          end
        end
        MARKER_WRITE: begin
          for (int port = 0; port < PORTS; port++) begin
            if (marker_grant[port]) begin
              marker_index[port] <= marker_index[port] + 1'b1;
            end
          end
          if (!markers_left) begin
            marker_state <= MARKER_DONE;
            markers_sent_q <= 1'b1;
          end
        end
        default: begin
          if (!send_markers) begin
            marker_state <= MARKER_IDLE;
            marker_index <= '0;
            markers_sent_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign markers_sent = markers_sent_q;

  // departure arbitration
  // Data is held back while the markers are written, so that a departure
  // offered after send_markers can never overtake one of them.
  logic [PORTS-1:0][1:0] last_grant;
  logic [PORTS-1:0][SLICES-1:0] grant;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic found;
      logic [1:0] candidate;
      found = 1'b0;
      grant[port] = '0;
      for (int step_ahead = 1; step_ahead <= SLICES; step_ahead++) begin
        candidate = last_grant[port] + 2'(step_ahead);
        if (!found && head_request[candidate][port]) begin
          found = 1'b1;
          grant[port][candidate] = 1'b1;
        end
      end
      if (marker_state == MARKER_WRITE || queue_space[port] == '0) begin
        grant[port] = '0;
      end
      grant_any[port] = grant[port] != '0 || marker_grant[port];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      pop[slice] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        pop[slice] = pop[slice] || grant[port][slice];
      end
    end
  end

  // write stage registers
  logic [PORTS-1:0] write_valid_q;
  logic [PORTS-1:0] write_marker_q;
  logic [PORTS-1:0][SLICES-1:0] write_slice_q;
  logic [PORTS-1:0][5:0] write_dest_q;
  logic [PORTS-1:0][15:0] write_step_q;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        last_grant[port] <= '0;
        write_valid_q[port] <= 1'b0;
        write_marker_q[port] <= 1'b0;
        write_slice_q[port] <= '0;
      end else begin
        write_valid_q[port] <= grant_any[port];
        write_marker_q[port] <= marker_grant[port];
        write_slice_q[port] <= grant[port];
        for (int slice = 0; slice < SLICES; slice++) begin
          if (grant[port][slice]) begin
            last_grant[port] <= 2'(slice);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      write_dest_q[port] <= marker_dest(port, marker_index[port]);
      write_step_q[port] <= step_q;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (grant[port][slice]) begin
          write_dest_q[port] <= skid_head[slice][RECORD_BITS+:6];
          write_step_q[port] <= skid_head[slice][RECORD_BITS+6+:16];
        end
      end
    end
  end

  // issue registers
  logic [SLICES-1:0][RECORD_BITS-1:0] issue_record;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_issue
    logic issue_enable;
    logic issue_clock;
    logic [RECORD_BITS-1:0] issue_entry;

    assign issue_enable = pop[slice] | !rst_n;

    clock_gate issue_gate (
      .clk(clk),
      .enable(issue_enable),
      .test_enable(test_mode),
      .gated_clk(issue_clock)
    );

    always_ff @(posedge issue_clock) begin
      issue_entry <= skid_head[slice][RECORD_BITS-1:0];
    end

    assign issue_record[slice] = issue_entry;
  end

  // flit packing
  // A marker has no slice selected, so its record comes out as zero.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [RECORD_BITS-1:0] record;
      logic [HEADER_BITS-1:0] header;
      logic [5:0] dest;
      record = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (write_slice_q[port][slice]) begin
          record = record | issue_record[slice];
        end
      end
      dest = write_dest_q[port];
      header = '0;
      header[HDR_KIND_LSB+:2] = write_marker_q[port] ? KIND_MARKER : KIND_ATOM;
      header[HDR_DEST_LSB+:6] = dest;
      for (int axis = 0; axis < 3; axis++) begin
        header[HDR_SOURCE_LSB+2*axis] = dest[2*axis];
        header[HDR_SOURCE_LSB+2*axis+1] = dest[2*axis+1] ^ dest[2*axis];
      end
      header[HDR_NODE_LSB+:9] = {node_z, node_y, node_x};
      header[HDR_STEP_LSB+:16] = write_step_q[port];
      header[HDR_STEP_PARITY] = write_step_q[port][0];
      header[HDR_PARITY] = ^header[HDR_PARITY-1:0];
      write_flit[port] = {record, header};
    end
  end

  assign write_valid = write_valid_q;

endmodule
