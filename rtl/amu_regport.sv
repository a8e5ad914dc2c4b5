// Four-phase register port on clk_reg, carried into the core domain.
// The port side raises a request toward the core once the core has dropped its previous
// acknowledge, and holds address and data in its own registers until it delivers the core's
// acknowledge to the master, when the request falls. The core side takes them when the
// synchronized request is seen, runs one access and holds its acknowledge and read data until the
// request falls. A core reset voids an acknowledge not yet delivered, so the held request is
// performed again after the release, and an access that the port side dropped through its own
// reset is completed in the core without an acknowledge.
module amu_regport (
  // register domain
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic rst_core_pin_n,

  // core domain
  input  logic clk_core,
  input  logic rst_core_n,
  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  // port side
  logic req_q;
  logic request_q;
  logic hold_write_q;
  logic [15:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic core_ack_sync;
  logic core_ack_q;
  logic [31:0] core_rdata_q;
  logic start;
  logic deliver;
  logic take_rdata;

  sync_2ff ack_sync (
    .clk(clk_reg),
    .d(core_ack_q),
    .q(core_ack_sync)
  );

  // core reset seen on clk_reg
  logic core_reset_reg_n;
  logic core_up_q;
  logic core_up;

  reset_sync core_reset_sync (
    .clk(clk_reg),
    .rst_async_n(rst_core_pin_n),
    .rst_sync_n(core_reset_reg_n)
  );

  // core_up falls with the pin and rises one edge after core_reset_reg_n releases, because
  // ack_sync's first sample after the release may predate the core's own reset of core_ack_q.
  always_ff @(posedge clk_reg) begin
    core_up_q <= core_reset_reg_n;
  end

  assign core_up = core_reset_reg_n && core_up_q;

  // handshake
  assign start = req_q && !request_q && !reg_ack && !core_ack_sync;
  assign deliver = request_q && !reg_ack && core_ack_sync && core_up;

  // The request falls as the acknowledge is delivered, so the core side never sees an
  // acknowledged request again. It also falls while reg_ack is high, in case the two registers
  // resolve differently at an edge that meets the assertion of the core reset.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
      request_q <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_q <= reg_req;
      if (start) begin
        request_q <= 1'b1;
      end else if (deliver || reg_ack) begin
        request_q <= 1'b0;
      end
      if (deliver) begin
        reg_ack <= 1'b1;
      end else if (!req_q) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The master holds address and data while reg_req is high, so they are taken from the pins.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write_q <= reg_write;
      hold_addr_q <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  // Read data is taken on the registered core_up_q alone, so these 32 registers never sample the
  // core reset's asynchronous assertion. At the first edge after the assertion they can still
  // load the data of an acknowledge from before the reset, which goes out with no reg_ack.
  assign take_rdata = request_q && !reg_ack && core_ack_sync && core_up_q;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else if (take_rdata) begin
      reg_rdata <= core_rdata_q;
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic request_sync;
  logic access_dropped_q;

  // The request is held low while the port side is in reset. request_q is reset only on a
  // clk_reg edge, so after resets released before the clocks run it would otherwise carry its
  // power-up value into the core. The AND cannot pulse high: the reset rises only with
  // request_q low, and request_q rises only with the reset high.
  sync_2ff request_sync_2ff (
    .clk(clk_core),
    .d(request_q && rst_reg_n),
    .q(request_sync)
  );

  // address and data are stable while the synchronized request is high
  always_ff @(posedge clk_core) begin
    if (core_state_q == CORE_IDLE && request_sync) begin
      access_write <= hold_write_q;
      access_addr <= hold_addr_q;
      access_wdata <= hold_wdata_q;
    end
    if (core_state_q == CORE_ACCESS && access_done) begin
      core_rdata_q <= access_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_state_q <= CORE_IDLE;
      access_dropped_q <= 1'b0;
      access_valid <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      access_valid <= core_state_q == CORE_IDLE && request_sync;
      case (core_state_q)
        CORE_IDLE: begin
          access_dropped_q <= 1'b0;
          if (request_sync) begin
            core_state_q <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!request_sync) begin
            access_dropped_q <= 1'b1;
          end
          if (access_done && request_sync && !access_dropped_q) begin
            core_state_q <= CORE_ACK;
            core_ack_q <= 1'b1;
          end else if (access_done) begin
            core_state_q <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state_q <= CORE_IDLE;
            core_ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
