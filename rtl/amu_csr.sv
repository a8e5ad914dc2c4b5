// Control and status registers in the core domain.
// An access from the register port is done in the cycle it arrives and answered one cycle later,
// except a cell table entry, which is fetched through the cell-list read arbiter first.
module amu_csr
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register access
  input  logic access_valid,
  input  logic access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic access_done,
  output logic [31:0] access_rdata,

  // sequencer
  input  logic [2:0] phase,
  input  logic step_done,
  input  logic step_advance,
  input  logic drain_timeout,
  input  logic drain_forced,
  input  logic [NEIGHBORS-1:0] marker_mask,
  input  logic [10:0] atoms_accepted,
  input  logic [10:0] atoms_settled,
  output logic start_request,
  output logic force_end,
  output logic [23:0] timeout,

  // events
  input  logic [2:0] drop_count,
  input  logic [PORTS-1:0] err_bad_header,
  input  logic [PORTS-1:0] err_wrong_step,
  input  logic [PORTS-1:0] err_rx_parity,
  input  logic [PORTS-1:0] tx_atom,
  input  logic [5*PORTS-1:0] tx_credits,
  input  logic [SLICES-1:0] err_write_parity,
  input  logic [SLICES-1:0] err_write_refused,
  input  logic [SLICES-1:0] err_range,
  input  logic [SLICES-1:0] err_scan_parity,

  // configuration
  output logic [2:0] node_x,
  output logic [2:0] node_y,
  output logic [2:0] node_z,
  output logic [HALO_BITS-1:0] halo,
  output logic [15:0] step,

  // cell table reads
  output logic table_read,
  output logic [CELL_BITS-1:0] table_read_cell,
  input  logic table_read_done,
  input  logic [63:0] table_read_data
);

  localparam int COUNTERS = 7;
  localparam int COUNTER_OVERFLOW = 0;
  localparam int COUNTER_BAD_HEADER = 1;
  localparam int COUNTER_WRONG_STEP = 2;
  localparam int COUNTER_PARITY = 3;
  localparam int COUNTER_WRITE_PARITY = 4;
  localparam int COUNTER_RANGE = 5;
  localparam int COUNTER_WRITE_REFUSED = 6;

  // addresses
  localparam logic [15:0] ADDR_CONTROL = 16'h000;
  localparam logic [15:0] ADDR_STATUS = 16'h004;
  localparam logic [15:0] ADDR_NODE = 16'h008;
  localparam logic [15:0] ADDR_HALO = 16'h00C;
  localparam logic [15:0] ADDR_STEP = 16'h010;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h014;
  localparam logic [15:0] ADDR_ERRORS = 16'h018;
  localparam logic [15:0] ADDR_COUNTERS = 16'h020;
  localparam logic [15:0] ADDR_TX_CREDITS = 16'h040;
  localparam logic [15:0] ADDR_MARKERS = 16'h058;
  localparam logic [15:0] ADDR_ATOMS = 16'h05C;
  localparam logic [15:0] ADDR_DEPARTED = 16'h060;

  // event registers
  logic [PORTS-1:0] bad_header_q;
  logic [PORTS-1:0] wrong_step_q;
  logic [PORTS-1:0] rx_parity_q;
  logic [PORTS-1:0] tx_atom_q;
  logic [5*PORTS-1:0] tx_credits_q;
  logic [SLICES-1:0] write_parity_q;
  logic [SLICES-1:0] write_refused_q;
  logic [SLICES-1:0] range_q;
  logic [SLICES-1:0] scan_parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_header_q <= '0;
      wrong_step_q <= '0;
      rx_parity_q <= '0;
      tx_atom_q <= '0;
      tx_credits_q <= '0;
      write_parity_q <= '0;
      write_refused_q <= '0;
      range_q <= '0;
      scan_parity_q <= '0;
    end else begin
      bad_header_q <= err_bad_header;
      wrong_step_q <= err_wrong_step;
      rx_parity_q <= err_rx_parity;
      tx_atom_q <= tx_atom;
      tx_credits_q <= tx_credits;
      write_parity_q <= err_write_parity;
      write_refused_q <= err_write_refused;
      range_q <= err_range;
      scan_parity_q <= err_scan_parity;
    end
  end

  function automatic logic [3:0] ones(input logic [9:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  logic [COUNTERS-1:0][3:0] increment;

  assign increment[COUNTER_OVERFLOW] = 4'(drop_count);
  assign increment[COUNTER_BAD_HEADER] = ones(10'(bad_header_q));
  assign increment[COUNTER_WRONG_STEP] = ones(10'(wrong_step_q));
  assign increment[COUNTER_PARITY] = ones({scan_parity_q, rx_parity_q});
  assign increment[COUNTER_WRITE_PARITY] = ones(10'(write_parity_q));
  assign increment[COUNTER_RANGE] = ones(10'(range_q));
  assign increment[COUNTER_WRITE_REFUSED] = ones(10'(write_refused_q));

  // register writes, at word addresses
  logic [15:0] word_addr;
  logic write;
  logic idle_or_done;

  assign word_addr = {access_addr[15:2], 2'b00};
  assign write = access_valid && access_write;
  assign idle_or_done = (phase == PHASE_IDLE) || (phase == PHASE_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      force_end <= 1'b0;
      node_x <= '0;
      node_y <= '0;
      node_z <= '0;
      halo <= '0;
      step <= '0;
      timeout <= '0;
    end else begin
      start_request <= write && word_addr == ADDR_CONTROL && access_wdata[0];
      force_end <= write && word_addr == ADDR_CONTROL && access_wdata[1];
      if (write && word_addr == ADDR_NODE) begin
        node_x <= access_wdata[2:0];
        node_y <= access_wdata[10:8];
        node_z <= access_wdata[18:16];
      end
      if (write && word_addr == ADDR_HALO) begin
        halo <= access_wdata[HALO_BITS-1:0];
      end
      if (step_advance) begin
        step <= step + 16'd1;
      end else if (write && word_addr == ADDR_STEP && idle_or_done) begin
        step <= access_wdata[15:0];
      end
      if (write && word_addr == ADDR_TIMEOUT) begin
        timeout <= access_wdata[23:0];
      end
    end
  end

  // error flags, an event wins over a clear in the same cycle
  logic [8:0] errors_q;
  logic [8:0] error_events;

  assign error_events = {
    |write_refused_q,
    |range_q,
    |write_parity_q,
    (|rx_parity_q) || (|scan_parity_q),
    |wrong_step_q,
    |bad_header_q,
    drop_count != '0,
    drain_forced,
    drain_timeout
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else if (write && word_addr == ADDR_ERRORS) begin
      errors_q <= (errors_q & ~access_wdata[8:0]) | error_events;
    end else begin
      errors_q <= errors_q | error_events;
    end
  end

  // Saturating counters. A write clears the count but keeps that cycle's events. The event
  // counts are registered before the adders, so a count shows one cycle after its flag; a
  // write still clears before the events of its own cycle and of the cycle before are added.
  logic [COUNTERS-1:0][15:0] counters_q;
  logic [COUNTERS-1:0][3:0] increment_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;
    logic clear;

    assign clear = write && word_addr == ADDR_COUNTERS + 16'(4 * i);
    assign sum = (clear ? 17'd0 : {1'b0, counters_q[i]}) + 17'(increment_q[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters_q[i] <= '0;
      end else begin
        counters_q[i] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // departures of this step, cleared in the first cycle of done
  logic done_first_q;
  logic [10:0] departed_q;
  logic [11:0] departed_sum;

  assign departed_sum = (done_first_q ? 12'd0 : {1'b0, departed_q}) + 12'(ones(10'(tx_atom_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_first_q <= 1'b0;
      departed_q <= '0;
    end else begin
      done_first_q <= step_advance;
      departed_q <= departed_sum[11] ? 11'h7FF : departed_sum[10:0];
    end
  end

  // register reads
  logic table_access;
  logic [31:0] read_data;

  assign table_access = access_addr[15:9] == 7'b0000_010;

  always_comb begin
    read_data = '0;
    case (word_addr)
      ADDR_STATUS: read_data = {27'b0, |errors_q, step_done, phase};
      ADDR_NODE: read_data = {13'b0, node_z, 5'b0, node_y, 5'b0, node_x};
      ADDR_HALO: read_data = {8'b0, halo};
      ADDR_STEP: read_data = {16'b0, step};
      ADDR_TIMEOUT: read_data = {8'b0, timeout};
      ADDR_ERRORS: read_data = {23'b0, errors_q};
      ADDR_MARKERS: read_data = {6'b0, marker_mask};
      ADDR_ATOMS: read_data = {5'b0, atoms_settled, 5'b0, atoms_accepted};
      ADDR_DEPARTED: read_data = {21'b0, departed_q};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word_addr == ADDR_COUNTERS + 16'(4 * i)) begin
            read_data = {16'b0, counters_q[i]};
          end
        end
        for (int n = 0; n < PORTS; n++) begin
          if (word_addr == ADDR_TX_CREDITS + 16'(4 * n)) begin
            read_data = {27'b0, tx_credits_q[5 * n +: 5]};
          end
        end
      end
    endcase
  end

  // answer, after the cell table when it is read
  logic table_wait_q;
  logic table_upper_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      table_read <= 1'b0;
      table_wait_q <= 1'b0;
    end else begin
      table_read <= access_valid && !access_write && table_access;
      access_done <= (access_valid && !(!access_write && table_access)) || (table_wait_q && table_read_done);
      if (access_valid && !access_write && table_access) begin
        table_wait_q <= 1'b1;
      end else if (table_read_done) begin
        table_wait_q <= 1'b0;
      end
    end
    if (access_valid) begin
      table_read_cell <= access_addr[8:3];
      table_upper_q <= access_addr[2];
      access_rdata <= (access_write || table_access) ? 32'b0 : read_data;
    end else if (table_wait_q && table_read_done) begin
      access_rdata <= table_upper_q ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

endmodule
