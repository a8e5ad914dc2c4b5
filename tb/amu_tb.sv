// Lamballe-AMU top-level testbench
`timescale 1ns / 1ps

module amu_tb;
  import amu_ref::*;

  // bench router and link rules
  localparam int ROUTER_DEPTH = 8;
  localparam int ROUTER_TURNAROUND = 7;
  // Router's own share of the rx credit loop, from a credit pulse at the pin to the flit that
  // uses it. With the unit's share this makes the revision-A loop of about 7 cycles.
  localparam int ROUTER_CREDIT_TO_FLIT = 3;
  localparam int LINK_WAIT = 8;
  localparam int QUEUE_DEPTH = 64;
  localparam real REG_PERIOD_NS = 5.0;

  // The scan is measured as the cycles for which the slot channels stay closed after
  // step_start, less the closed cycles before the first read and after the last one
  // (Lamballe-AMU interface, Slot channels).
  localparam int CLOSED_BEFORE_FIRST_READ = 5;
  localparam int CLOSED_AFTER_LAST_READ = 6;

  // The arrival latency runs from the edge that samples the flit at rxN to the first slot read
  // that returns it at the SRAMs. A slot read reaches the SRAMs two edges after the edge that
  // takes it at the channel pins.
  localparam int READ_TAKEN_TO_SRAM = 2;

  localparam int SCAN_LIMIT = 256;
  localparam logic [15:0] REG_CONTROL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_NODE = 16'h008;
  localparam logic [15:0] REG_HALO = 16'h00C;
  localparam logic [15:0] REG_STEP = 16'h010;
  localparam logic [15:0] REG_TIMEOUT = 16'h014;
  localparam logic [15:0] REG_ERRORS = 16'h018;
  localparam logic [15:0] REG_CNT_OVERFLOW = 16'h020;
  localparam logic [15:0] REG_CNT_BAD_HEADER = 16'h024;
  localparam logic [15:0] REG_CNT_WRONG_STEP = 16'h028;
  localparam logic [15:0] REG_CNT_PARITY = 16'h02C;
  localparam logic [15:0] REG_CNT_WRITE_PARITY = 16'h030;
  localparam logic [15:0] REG_CNT_RANGE = 16'h034;
  localparam logic [15:0] REG_CNT_WRITE_REFUSED = 16'h038;
  localparam logic [15:0] REG_TX_CREDITS = 16'h040;
  localparam logic [15:0] REG_MARKERS = 16'h058;
  localparam logic [15:0] REG_ATOMS = 16'h05C;
  localparam logic [15:0] REG_DEPARTED = 16'h060;
  localparam logic [15:0] REG_CELL = 16'h400;

  localparam int ERR_TIMEOUT = 0;
  localparam int ERR_FORCED = 1;
  localparam int ERR_OVERFLOW = 2;
  localparam int ERR_BAD_HEADER = 3;
  localparam int ERR_WRONG_STEP = 4;
  localparam int ERR_PARITY = 5;
  localparam int ERR_WRITE_PARITY = 6;
  localparam int ERR_RANGE = 7;
  localparam int ERR_WRITE_REFUSED = 8;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_DONE = 6;

  // what the bench knows of a slot's {mask, cell} word
  localparam int WORD_UNKNOWN = 0;
  localparam int WORD_OF_RECORD = 1;
  localparam int WORD_PINNED = 2;

  // clocks
  // A test may hold both clocks low, for resets with no clock edge inside them. A clock that is
  // high when held still falls, so holding never makes a rising edge.
  real period_ns;
  logic clk_core;
  logic clk_reg;
  bit clocks_held = 1'b0;
  bit reg_clock_held = 1'b0;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !clocks_held) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(1.3);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (clk_reg || !(clocks_held || reg_clock_held)) clk_reg = ~clk_reg;
    end
  end

  // design ports
  logic rst_core_n;
  logic rst_reg_n;
  logic step_start;
  wire step_done;
  logic [3:0] sc_req_valid;
  wire [3:0] sc_req_ready;
  logic [1:0] sc_req_op [4];
  logic [7:0] sc_req_addr [4];
  logic [191:0] sc_req_data [4];
  wire [3:0] sc_rsp_valid;
  logic [3:0] sc_rsp_ready;
  wire [191:0] sc_rsp_data [4];
  wire [31:0] sc_rsp_mask [4];
  wire [5:0] tx_valid;
  wire [255:0] tx_data [6];
  logic [5:0] tx_credit;
  logic [5:0] rx_valid;
  logic [255:0] rx_data [6];
  wire [5:0] rx_credit;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [44:0] scan_in;
  wire [44:0] scan_out;

  amu dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .step_start(step_start),
    .step_done(step_done),
    .sc0_req_valid(sc_req_valid[0]),
    .sc0_req_ready(sc_req_ready[0]),
    .sc0_req_op(sc_req_op[0]),
    .sc0_req_addr(sc_req_addr[0]),
    .sc0_req_data(sc_req_data[0]),
    .sc0_rsp_valid(sc_rsp_valid[0]),
    .sc0_rsp_ready(sc_rsp_ready[0]),
    .sc0_rsp_data(sc_rsp_data[0]),
    .sc0_rsp_mask(sc_rsp_mask[0]),
    .sc1_req_valid(sc_req_valid[1]),
    .sc1_req_ready(sc_req_ready[1]),
    .sc1_req_op(sc_req_op[1]),
    .sc1_req_addr(sc_req_addr[1]),
    .sc1_req_data(sc_req_data[1]),
    .sc1_rsp_valid(sc_rsp_valid[1]),
    .sc1_rsp_ready(sc_rsp_ready[1]),
    .sc1_rsp_data(sc_rsp_data[1]),
    .sc1_rsp_mask(sc_rsp_mask[1]),
    .sc2_req_valid(sc_req_valid[2]),
    .sc2_req_ready(sc_req_ready[2]),
    .sc2_req_op(sc_req_op[2]),
    .sc2_req_addr(sc_req_addr[2]),
    .sc2_req_data(sc_req_data[2]),
    .sc2_rsp_valid(sc_rsp_valid[2]),
    .sc2_rsp_ready(sc_rsp_ready[2]),
    .sc2_rsp_data(sc_rsp_data[2]),
    .sc2_rsp_mask(sc_rsp_mask[2]),
    .sc3_req_valid(sc_req_valid[3]),
    .sc3_req_ready(sc_req_ready[3]),
    .sc3_req_op(sc_req_op[3]),
    .sc3_req_addr(sc_req_addr[3]),
    .sc3_req_data(sc_req_data[3]),
    .sc3_rsp_valid(sc_rsp_valid[3]),
    .sc3_rsp_ready(sc_rsp_ready[3]),
    .sc3_rsp_data(sc_rsp_data[3]),
    .sc3_rsp_mask(sc_rsp_mask[3]),
    .tx0_valid(tx_valid[0]),
    .tx0_data(tx_data[0]),
    .tx0_credit(tx_credit[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_data(tx_data[1]),
    .tx1_credit(tx_credit[1]),
    .tx2_valid(tx_valid[2]),
    .tx2_data(tx_data[2]),
    .tx2_credit(tx_credit[2]),
    .tx3_valid(tx_valid[3]),
    .tx3_data(tx_data[3]),
    .tx3_credit(tx_credit[3]),
    .tx4_valid(tx_valid[4]),
    .tx4_data(tx_data[4]),
    .tx4_credit(tx_credit[4]),
    .tx5_valid(tx_valid[5]),
    .tx5_data(tx_data[5]),
    .tx5_credit(tx_credit[5]),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .rx0_credit(rx_credit[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .rx1_credit(rx_credit[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .rx2_credit(rx_credit[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .rx3_credit(rx_credit[3]),
    .rx4_valid(rx_valid[4]),
    .rx4_data(rx_data[4]),
    .rx4_credit(rx_credit[4]),
    .rx5_valid(rx_valid[5]),
    .rx5_data(rx_data[5]),
    .rx5_credit(rx_credit[5]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  int errors;
  int unsigned cycle;
  int unsigned cycle_limit;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40 && message != "") $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // cycle count and watchdog
  int unsigned cycle_start;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle_limit != 0 && cycle - cycle_start > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  int unsigned core_up;
  bit reset_seen;
  bit verbose;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 0;
    end else begin
      core_up <= core_up + 1;
    end
  end

  // reset pins
  // The class only triggers these events and the pins are written here. Verilator 5.046 does
  // not re-evaluate the design's reset gates after a class method writes a pin, so the gated
  // outputs would stay stale until the next clock edge.
  event core_reset_assert;
  event core_reset_release;
  event reg_reset_assert;
  event reg_reset_release;

  always @(core_reset_assert) rst_core_n = 1'b0;
  always @(core_reset_release) rst_core_n = 1'b1;
  always @(reg_reset_assert) rst_reg_n = 1'b0;
  always @(reg_reset_release) rst_reg_n = 1'b1;

  // transfer outputs during reset
  task automatic check_core_outputs_low(string when);
    if (sc_req_ready != 0) fail($sformatf("%s: scK_req_ready = %b", when, sc_req_ready));
    if (sc_rsp_valid != 0) fail($sformatf("%s: scK_rsp_valid = %b", when, sc_rsp_valid));
    if (tx_valid != 0) fail($sformatf("%s: txN_valid = %b", when, tx_valid));
    if (rx_credit != 0) fail($sformatf("%s: rxN_credit = %b", when, rx_credit));
    if (step_done) fail($sformatf("%s: step_done high", when));
  endtask

  always @(negedge rst_core_n) begin
    if (reset_seen) begin
      #(period_ns * 0.1);
      if (!rst_core_n) check_core_outputs_low("in the cycle the core reset asserts");
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) check_core_outputs_low("during core reset");
  end

  always @(negedge rst_reg_n) begin
    if (reset_seen) begin
      #(0.5);
      if (!rst_reg_n && reg_ack) fail("reg_ack high in the cycle the register reset asserts");
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_ack) fail("reg_ack high during register reset");
  end

  // transfer outputs in the first edges after a core reset release
  // Each has its own bound: ready stays low while the synchronizer and the slices' own reset
  // register hold the channel logic (edges 1 to 3), a response needs a read taken after the
  // release, a flit needs a credit given after it, the first rx credit comes at edge 8 or
  // later, and step_done stays low.
  localparam int RELEASE_EDGES = 12;
  localparam int CHANNEL_RESET_EDGES = 3;
  bit release_watch = 1'b0;
  string release_case;
  int release_edge = RELEASE_EDGES;
  bit [SLICE_COUNT-1:0] release_read_taken;
  bit [PORT_COUNT-1:0] release_credit_seen;

  always @(posedge rst_core_n) begin
    release_edge = 0;
    release_read_taken = '0;
    release_credit_seen = '0;
  end

  always @(posedge clk_core) begin
    if (release_watch && rst_core_n && release_edge < RELEASE_EDGES) begin
      release_edge++;
      if (release_edge <= CHANNEL_RESET_EDGES && sc_req_ready != 0) begin
        fail($sformatf("%s: scK_req_ready %b at edge %0d after the release, with the channel logic still in reset",
                       release_case, sc_req_ready, release_edge));
      end
      for (int k = 0; k < SLICE_COUNT; k++) begin
        if (sc_rsp_valid[k] && !release_read_taken[k]) begin
          fail($sformatf("%s: sc%0d_rsp_valid high at edge %0d after the release with no read taken since; it stays low until a new read is answered",
                         release_case, k, release_edge));
        end
      end
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (tx_valid[n] && !release_credit_seen[n]) begin
          fail($sformatf("%s: tx%0d_valid high at edge %0d after the release, before the router gave a credit; it stays low until the router's credits arrive",
                         release_case, n, release_edge));
        end
      end
      if (release_edge < LINK_WAIT && rx_credit != 0) begin
        fail($sformatf("%s: rxN_credit %b at edge %0d after the release; the first credit comes 8 to 12 cycles after it",
                       release_case, rx_credit, release_edge));
      end
      if (step_done) begin
        fail($sformatf("%s: step_done high at edge %0d after the release; the unit is idle after a core reset",
                       release_case, release_edge));
      end
      for (int k = 0; k < SLICE_COUNT; k++) begin
        if (sc_req_valid[k] && sc_req_ready[k] && sc_req_op[k] != OP_WRITE) release_read_taken[k] = 1'b1;
      end
      release_credit_seen |= tx_credit;
    end
  end

  // no acknowledge rises during a core reset
  bit ack_watch = 1'b0;
  string ack_case;

  always @(posedge reg_ack) begin
    if (ack_watch && !rst_core_n) begin
      fail($sformatf("%s: reg_ack rose while rst_core_n was low; a register request is not acknowledged during a core reset", ack_case));
    end
  end

  // ---------------------------------------------------------------------------------------
  // bench router, transmit side

  int tx_held [PORT_COUNT];
  int tx_owed [PORT_COUNT];
  int tx_withheld [PORT_COUNT];
  int unsigned tx_due [int][$];
  int tx_delay [PORT_COUNT];
  bit tx_blocked [PORT_COUNT];
  int tx_advertise [PORT_COUNT];
  int last_marker_step [PORT_COUNT];
  int unsigned tx_last_edge;

  typedef struct {
    int port;
    flit_t flit;
    int unsigned seen_at;
  } departure_t;

  departure_t tx_log [$];
  int departed_identity [int];

  function automatic string describe(flit_t flit);
    header_t header;
    record_t record;
    header = flit[63:0];
    record = flit[255:64];
    if (header[1:0] == KIND_MARKER) begin
      return $sformatf("marker dest %b step %0d header %h", header[7:2], header[38:23], header);
    end
    return $sformatf("atom id %0d dest %b step %0d pos (%0d %0d %0d) header %h", amu_model::identity(record),
                     header[7:2], header[38:23], amu_model::position(record, 0), amu_model::position(record, 1),
                     amu_model::position(record, 2), header);
  endfunction

  function automatic void check_departure(int port, flit_t flit);
    header_t header;
    int step;
    header = flit[63:0];
    step = int'(header[38:23]);
    if (^header !== 1'b0) fail($sformatf("tx%0d: header parity wrong: %s", port, describe(flit)));
    if (header[1:0] == KIND_MARKER) begin
      if (flit[255:64] != 0) fail($sformatf("tx%0d: marker with a record: %h", port, flit));
      last_marker_step[port] = step;
    end else if (header[1:0] == KIND_ATOM) begin
      if (!amu_model::record_good(flit[255:64])) fail($sformatf("tx%0d: record parity wrong: %s", port, describe(flit)));
      if (last_marker_step[port] == step) begin
        fail($sformatf("tx%0d: atom after its step's marker: %s", port, describe(flit)));
      end
      departed_identity[amu_model::identity(flit[255:64])]++;
    end else begin
      fail($sformatf("tx%0d: flit of kind %b", port, header[1:0]));
    end
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_credit <= '0;
      for (int n = 0; n < PORT_COUNT; n++) begin
        tx_held[n] = 0;
        tx_owed[n] = 0;
        tx_withheld[n] = 0;
        tx_due[n].delete();
        tx_advertise[n] = ROUTER_DEPTH;
        last_marker_step[n] = -1;
      end
    end else begin
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (tx_valid[n]) begin
          if (tx_held[n] == 0) begin
            fail($sformatf("tx%0d: flit sent without a credit: %s", n, describe(tx_data[n])));
          end else begin
            tx_held[n]--;
          end
          if (verbose) $display("cycle %0d tx%0d %s", cycle, n, describe(tx_data[n]));
          check_departure(n, tx_data[n]);
          tx_log.push_back('{n, tx_data[n], cycle});
          tx_last_edge = cycle;
          if (tx_blocked[n]) begin
            tx_withheld[n]++;
          end else begin
            tx_due[n].push_back(cycle + tx_delay[n]);
          end
        end
        if (tx_credit[n]) tx_held[n]++;

        while (tx_due[n].size() > 0 && tx_due[n][0] <= cycle) begin
          void'(tx_due[n].pop_front());
          tx_owed[n]++;
        end
        if (!tx_blocked[n] && tx_withheld[n] > 0) begin
          tx_owed[n] += tx_withheld[n];
          tx_withheld[n] = 0;
        end

        if (core_up >= LINK_WAIT && tx_advertise[n] > 0) begin
          tx_credit[n] <= 1'b1;
          tx_advertise[n]--;
        end else if (tx_owed[n] > 0) begin
          tx_credit[n] <= 1'b1;
          tx_owed[n]--;
        end else begin
          tx_credit[n] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // bench router, receive side

  flit_t rx_queue [int][$];
  int rx_held [PORT_COUNT];
  int unsigned rx_usable [int][$];
  int rx_credit_count [PORT_COUNT];
  int rx_flit_count [PORT_COUNT];
  int rx_queued_atoms [PORT_COUNT];
  bit rx_hold [PORT_COUNT];
  int unsigned last_atom_edge;
  int unsigned last_marker_edge;
  int unsigned rx_previous_credit [PORT_COUNT];
  int unsigned rx_credit_pulses;

  flit_t probe_flit;
  int unsigned probe_edge;

  int rate_state;
  int unsigned rate_from;
  int unsigned rate_cycles;
  int unsigned rate_arrivals;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_valid <= '0;
      for (int n = 0; n < PORT_COUNT; n++) begin
        rx_held[n] = 0;
        rx_usable[n].delete();
        rx_credit_count[n] = 0;
        rx_flit_count[n] = 0;
      end
    end else begin
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (rx_credit[n]) begin
          if (verbose) $display("cycle %0d rx%0d credit", cycle, n);
          if (core_up < LINK_WAIT) fail($sformatf("rx%0d: credit %0d cycles after reset release", n, core_up));

          // the first advertisement after a reset, 8 to 12 cycles after release and unbroken
          if (rx_credit_count[n] == 0 && core_up > LINK_WAIT + 4) begin
            fail($sformatf("rx%0d: first credit %0d cycles after reset release", n, core_up));
          end
          if (rx_credit_count[n] > 0 && rx_credit_count[n] < RX_CREDITS && rx_flit_count[n] == 0
              && cycle != rx_previous_credit[n] + 1) begin
            fail($sformatf("rx%0d: credit %0d after reset %0d cycles after the one before", n,
                           rx_credit_count[n] + 1, cycle - rx_previous_credit[n]));
          end
          rx_previous_credit[n] = cycle;
          rx_credit_count[n]++;
          rx_credit_pulses++;
          if (rx_credit_count[n] - rx_flit_count[n] > RX_CREDITS) begin
            fail($sformatf("rx%0d: unit advertises %0d credits, more than its %0d buffers", n,
                           rx_credit_count[n] - rx_flit_count[n], RX_CREDITS));
          end
          rx_usable[n].push_back(cycle + ROUTER_CREDIT_TO_FLIT - 1);
        end
        while (rx_usable[n].size() > 0 && rx_usable[n][0] <= cycle) begin
          void'(rx_usable[n].pop_front());
          rx_held[n]++;
        end

        if (!rx_hold[n] && rx_queue[n].size() > 0 && rx_held[n] > 0) begin
          flit_t flit;
          flit = rx_queue[n].pop_front();
          rx_valid[n] <= 1'b1;
          rx_data[n] <= flit;
          rx_held[n]--;
          rx_flit_count[n]++;
          if (flit[1:0] == KIND_ATOM) begin
            rx_queued_atoms[n]--;
            last_atom_edge = cycle + 1;
          end else begin
            last_marker_edge = cycle + 1;
          end
          if (flit == probe_flit) probe_edge = cycle + 1;
          if (verbose) $display("cycle %0d rx%0d %s", cycle + 1, n, describe(flit));
        end else begin
          rx_valid[n] <= 1'b0;
        end
      end

      // arrival rate window, all six ports offering atoms
      if (rate_state == 1 && cycle >= rate_from) begin
        for (int n = 0; n < PORT_COUNT; n++) begin
          if (rx_queued_atoms[n] == 0) rate_state = 2;
        end
        if (rate_state == 1) begin
          rate_cycles++;
          for (int n = 0; n < PORT_COUNT; n++) rate_arrivals += int'(rx_credit[n]);
        end
      end
    end
  end

  // flits that the router sends right after the edge at which step_done rises, so that the unit
  // samples them at the first edge at which step_done is high
  flit_t done_flits [int];
  int unsigned done_flits_edge;
  bit done_flits_with_done;

  always @(posedge step_done) begin
    if (done_flits.num() > 0) begin
      foreach (done_flits[n]) begin
        if (rx_held[n] == 0) begin
          fail($sformatf("rx%0d: no credit for the flit sent at the rise of step_done", n));
        end else begin
          rx_held[n]--;
          rx_flit_count[n]++;
          rx_valid[n] = 1'b1;
          rx_data[n] = done_flits[n];
          if (verbose) $display("cycle %0d rx%0d %s", cycle + 1, n, describe(done_flits[n]));
        end
      end
      done_flits.delete();
      @(posedge clk_core);
      done_flits_edge = cycle;
      done_flits_with_done = step_done;
    end
  end

  // ---------------------------------------------------------------------------------------
  // slot channels, as the integration engine drives them

  typedef struct {
    logic [1:0] op;
    logic [7:0] address;
    record_t data;
  } request_t;

  typedef struct {
    logic [1:0] op;
    logic [7:0] address;
    logic [191:0] data;
    int unsigned accepted;
    int unsigned answered;
    logic [31:0] mask;
  } response_t;

  request_t chan_queue [int][$];
  response_t chan_wait [int][$];
  response_t chan_done [int][$];
  response_t chan_writes [int][$];
  bit chan_hold [SLICE_COUNT];
  bit rsp_hold [SLICE_COUNT];
  bit rsp_offered [SLICE_COUNT];
  logic [191:0] rsp_offered_data [SLICE_COUNT];
  logic [31:0] rsp_offered_mask [SLICE_COUNT];

  always @(posedge clk_core) begin
    for (int k = 0; k < SLICE_COUNT; k++) begin
      request_t head;
      response_t entry;
      bit taken;

      // a response not taken stays offered and unchanged
      if (rsp_offered[k] && rst_core_n && (!sc_rsp_valid[k] || sc_rsp_data[k] != rsp_offered_data[k]
                                           || sc_rsp_mask[k] != rsp_offered_mask[k])) begin
        fail($sformatf("channel %0d: response withdrawn or changed before it was taken", k));
      end
      rsp_offered[k] = sc_rsp_valid[k] && !sc_rsp_ready[k] && rst_core_n;
      rsp_offered_data[k] = sc_rsp_data[k];
      rsp_offered_mask[k] = sc_rsp_mask[k];

      taken = sc_req_valid[k] && sc_req_ready[k] && rst_core_n;
      if (taken) begin
        head = chan_queue[k].pop_front();
        entry = '{head.op, head.address, head.data, cycle, 0, '0};
        if (head.op == OP_WRITE) begin
          chan_writes[k].push_back(entry);
        end else begin
          chan_wait[k].push_back(entry);
        end
      end
      if (sc_rsp_valid[k] && sc_rsp_ready[k] && rst_core_n) begin
        if (chan_wait[k].size() == 0) begin
          fail($sformatf("channel %0d: response without a request", k));
        end else begin
          entry = chan_wait[k].pop_front();
          entry.data = sc_rsp_data[k];
          entry.mask = sc_rsp_mask[k];
          entry.answered = cycle;
          if (entry.mask != 0 && (entry.op != OP_READ || entry.data == 0)) begin
            fail($sformatf("channel %0d: mask word %h with %s", k, entry.mask,
                           (entry.op != OP_READ) ? $sformatf("a response to op %0d", entry.op) : "a free slot"));
          end
          chan_done[k].push_back(entry);
        end
      end

      // a presented request stays until taken
      if (sc_req_valid[k] && !taken) begin
        sc_req_valid[k] <= 1'b1;
      end else if (!chan_hold[k] && chan_queue[k].size() > 0) begin
        sc_req_valid[k] <= 1'b1;
        sc_req_op[k] <= chan_queue[k][0].op;
        sc_req_addr[k] <= chan_queue[k][0].address;
        sc_req_data[k] <= chan_queue[k][0].data;
      end else begin
        sc_req_valid[k] <= 1'b0;
      end
      sc_rsp_ready[k] <= !rsp_hold[k];
    end
  end

  // responses in flight are lost with the core reset
  always @(negedge rst_core_n) begin
    for (int k = 0; k < SLICE_COUNT; k++) begin
      chan_wait[k].delete();
      rsp_offered[k] = 0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // step monitor

  int unsigned start_edge;
  int unsigned done_edge;
  int unsigned reopen_edge;
  int closed_cycles [SLICE_COUNT];
  int ready_drop [SLICE_COUNT];
  int close_state [SLICE_COUNT];
  bit measuring;
  bit done_before;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      measuring = 0;
      done_before = 0;
    end else begin
      if (measuring) begin
        bit finished;
        finished = 1;
        for (int k = 0; k < SLICE_COUNT; k++) begin
          if (close_state[k] == 0) begin
            if (!sc_req_ready[k]) begin
              close_state[k] = 1;
              closed_cycles[k] = 1;
              ready_drop[k] = int'(cycle - start_edge);
            end else if (cycle - start_edge > 2000) begin
              close_state[k] = 2;
            end
          end else if (close_state[k] == 1) begin
            if (sc_req_ready[k]) close_state[k] = 2;
            else closed_cycles[k]++;
          end
          if (close_state[k] != 2) finished = 0;
        end
        if (finished || cycle - start_edge > 5000) begin
          measuring = 0;
          reopen_edge = cycle;
        end
      end
      if (step_start) begin
        start_edge = cycle;
        measuring = 1;
        for (int k = 0; k < SLICE_COUNT; k++) begin
          close_state[k] = 0;
          closed_cycles[k] = 0;
          ready_drop[k] = -1;
        end
      end
      if (step_done && !done_before) done_edge = cycle;
      done_before = step_done;
    end
  end

  function automatic int scan_figure();
    int closed;
    closed = 0;
    for (int k = 0; k < SLICE_COUNT; k++) begin
      if (closed_cycles[k] > closed) closed = closed_cycles[k];
    end
    return closed - CLOSED_BEFORE_FIRST_READ - CLOSED_AFTER_LAST_READ;
  endfunction

  // ---------------------------------------------------------------------------------------
  // sequences and checks, in a class so that the simulator compiles them once

  class testbench extends amu_model;

    // ---------------------------------------------------------------------------------------
    // register port master (clk_reg)

    // raises reg_req and waits up to 'limit' register cycles for reg_ack, leaving reg_req high
    task automatic reg_request_until_ack(input bit write, input logic [15:0] address,
                                         input logic [31:0] wdata, input int limit, input string what);
      int waited;
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= wdata;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (!reg_ack && waited < limit);
      if (!reg_ack) fail(what);
    endtask

    task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
      int waited;
      reg_request_until_ack(write, address, wdata, 4000, $sformatf("register 0x%03h: no acknowledge", address));
      rdata = reg_rdata;
      reg_req <= 1'b0;
      waited = 0;
      while (reg_ack && waited < 4000) begin
        @(posedge clk_reg);
        waited++;
      end
      if (reg_ack) fail($sformatf("register 0x%03h: acknowledge stuck high", address));
    endtask

    task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
      reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read_word(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register 0x%03h (%s): read %h, expected %h under mask %h", address, what,
                       data, expected, mask));
      end
    endtask

    task automatic expect_phase(input int phase, input string when);
      logic [31:0] status;
      reg_read_word(REG_STATUS, status);
      if (status[2:0] != 3'(phase)) fail($sformatf("%s: phase %0d, expected %0d", when, status[2:0], phase));
      if (status[3] != (phase == PHASE_DONE)) fail($sformatf("%s: STATUS.step_done %b", when, status[3]));
    endtask

    task automatic expect_counter(input logic [15:0] address, input int expected, input string what);
      reg_expect(address, 32'(expected), 32'h0000_ffff, what);
    endtask

    // ---------------------------------------------------------------------------------------
    // neighbors and the box model

    logic [2:0] node_x;
    logic [2:0] node_y;
    logic [2:0] node_z;
    int halo;
    int step_number;
    int next_identity;
    int port_sources [int][$];

    record_t box_record [SLICE_COUNT][SLOT_COUNT];
    bit box_used [SLICE_COUNT][SLOT_COUNT];
    int word_state [SLICE_COUNT][SLOT_COUNT];
    logic [31:0] word_pinned [SLICE_COUNT][SLOT_COUNT];
    bit words_final;
    int expect_stay [record_t];
    int expect_arrive [record_t];
    int expect_tx [int][flit_t];
    int leavers_expected;
    int range_expected;
    int verified_tx;
    list_model lists;

    function automatic int inside_coordinate();
      return int'($urandom_range(BOX - 1));
    endfunction

    // a coordinate on side d of the box, with its boundary values now and then
    function automatic int coordinate_on(int d);
      int pick;
      pick = int'($urandom_range(9));
      if (d == 0) return (pick == 0) ? 0 : (pick == 1) ? BOX - 1 : inside_coordinate();
      if (d > 0) return (pick == 0) ? BOX : (pick == 1) ? 2 * BOX - 1 : BOX + int'($urandom_range(BOX / 8));
      return (pick == 0) ? -1 : (pick == 1) ? -BOX : -1 - int'($urandom_range(BOX / 8));
    endfunction

    // Identities are spread over all 24 bits by an odd multiplier, so they stay distinct and
    // the upper identity field of word 2 carries ones as often as zeros.
    function automatic record_t atom_at(int x, int y, int z);
      int spread;
      next_identity++;
      spread = (next_identity * 32'h009e_3779) & 32'h00ff_ffff;
      return make_record(x, y, z, int'($urandom), int'($urandom), int'($urandom), spread,
                         int'($urandom_range(255)));
    endfunction

    function automatic record_t stayer();
      return atom_at(inside_coordinate(), inside_coordinate(), inside_coordinate());
    endfunction

    function automatic record_t leaver(int dx, int dy, int dz);
      return atom_at(coordinate_on(dx), coordinate_on(dy), coordinate_on(dz));
    endfunction

    function automatic record_t out_of_range(int axis);
      record_t record;
      record = stayer();
      return set_position(record, axis, -BOX - 1 - int'($urandom_range(BOX / 4)));
    endfunction

    function automatic flit_t neighbor_flit(logic [1:0] kind, int source, record_t record, int step);
      int sx;
      int sy;
      int sz;
      neighbor_offset(source, sx, sy, sz);
      return {record, make_header(kind, -sx, -sy, -sz, node_x + 3'(sx), node_y + 3'(sy),
                                  node_z + 3'(sz), step)};
    endfunction

    function automatic int source_port(int source);
      int sx;
      int sy;
      int sz;
      neighbor_offset(source, sx, sy, sz);
      return arrival_port(sx, sy, sz);
    endfunction

    task automatic send_flit(int port, flit_t flit);
      rx_queue[port].push_back(flit);
      if (flit[1:0] == KIND_ATOM) rx_queued_atoms[port]++;
    endtask

    // an atom from neighbor 'source' that the box must keep
    task automatic send_atom(int source, record_t record, int step);
      send_flit(source_port(source), neighbor_flit(KIND_ATOM, source, record, step));
      expect_arrive[record]++;
    endtask

    task automatic send_marker(int source, int step);
      send_flit(source_port(source), neighbor_flit(KIND_MARKER, source, '0, step));
    endtask

    task automatic send_markers(int step, logic [25:0] skip);
      for (int source = 0; source < NEIGHBOR_COUNT; source++) begin
        if (!skip[source]) send_marker(source, step);
      end
    endtask

    // in-box arrivals spread over the six ports and their neighbors
    task automatic send_arrivals(int count, int step);
      for (int i = 0; i < count; i++) begin
        int port;
        int source;
        port = i % PORT_COUNT;
        source = port_sources[port][(i / PORT_COUNT) % port_sources[port].size()];
        send_atom(source, stayer(), step);
      end
    endtask

    task automatic flush_links();
      for (int n = 0; n < PORT_COUNT; n++) begin
        rx_queue[n].delete();
        rx_queued_atoms[n] = 0;
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // channel helpers

    task automatic request(int k, logic [1:0] op, int address, record_t data);
      chan_queue[k].push_back('{op, 8'(address), data});
    endtask

    task automatic write_slot(int k, int slot, record_t record);
      request(k, OP_WRITE, slot, record);

      // a written atom keeps the word of the atom it replaces until the next scan
      if (box_used[k][slot] && word_state[k][slot] == WORD_OF_RECORD && words_final) begin
        word_pinned[k][slot] = mask_word(box_record[k][slot], halo);
        word_state[k][slot] = WORD_PINNED;
      end else if (!box_used[k][slot] || word_state[k][slot] != WORD_PINNED) begin
        word_state[k][slot] = WORD_UNKNOWN;
      end
      box_record[k][slot] = record;
      box_used[k][slot] = 1;
    endtask

    task automatic clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) chan_done[k].delete();
    endtask

    task automatic wait_responses(int k, int count, input string what);
      int waited;
      waited = 0;
      while (chan_done[k].size() < count && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      if (chan_done[k].size() < count) begin
        fail($sformatf("channel %0d: %0d of %0d responses to %s", k, chan_done[k].size(), count, what));
      end
    endtask

    task automatic wait_requests_taken();
      int waited;
      waited = 0;
      while (waited < 20000 && (chan_queue[0].size() + chan_queue[1].size() + chan_queue[2].size()
                                + chan_queue[3].size() > 0 || sc_req_valid != 0)) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 20000) fail("channel requests not taken");
    endtask

    // every slot read back through its channel
    task automatic read_box();
      clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) request(k, OP_READ, slot, '0);
      end
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, SLOT_COUNT, "the slot read-back");
        for (int i = 0; i < SLOT_COUNT; i++) begin
          response_t entry;
          if (chan_done[k].size() == 0) break;
          entry = chan_done[k].pop_front();
          box_record[k][entry.address] = entry.data;
          box_used[k][entry.address] = (entry.data != 0);
          if (entry.data != 0 && !record_good(entry.data)) begin
            fail($sformatf("slice %0d slot %0d: record parity wrong: %h", k, entry.address, entry.data));
          end
          if (entry.data != 0) check_word(k, entry.address, entry.data, entry.mask);
        end
      end
    endtask

    // Words are checked where the scan, a settle or an arrival wrote them. A leaver still in
    // its slot during drain has no word of its own yet.
    task automatic check_word(int k, int slot, record_t record, logic [31:0] seen);
      logic [31:0] expected;
      if (word_state[k][slot] == WORD_UNKNOWN) return;
      if (word_state[k][slot] == WORD_PINNED) begin
        expected = word_pinned[k][slot];
      end else begin
        fate_t fate;
        fate = classify(record, halo, node_x, node_y, node_z, 0);
        if (fate.leaves && !words_final) return;
        expected = mask_word(record, halo);
      end
      if (seen != expected) begin
        fail($sformatf("slice %0d slot %0d: mask word %h (mask %h cell %0d), expected %h (mask %h cell %0d) for id %0d",
                       k, slot, seen, seen[31:6], seen[5:0], expected, expected[31:6], expected[5:0], identity(record)));
      end
    endtask

    task automatic forget_words();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) word_state[k][slot] = WORD_UNKNOWN;
      end
      words_final = 0;
    endtask

    function automatic int box_count();
      int count;
      count = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) count += box_used[k][slot];
      end
      return count;
    endfunction

    function automatic int first_free(int k);
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (!box_used[k][slot]) return slot;
      end
      return -1;
    endfunction

    // Every atom read back takes one place from the kept atoms or, failing that, from
    // 'arrive'. Both multisets are left holding what the box lacked.
    task automatic match_box(ref int stay [record_t], ref int arrive [record_t], input string when,
                             output int shown);
      shown = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          record_t record;
          if (!box_used[k][slot]) continue;
          record = box_record[k][slot];
          if (stay.exists(record)) begin
            if (--stay[record] == 0) stay.delete(record);
          end else if (arrive.exists(record)) begin
            if (--arrive[record] == 0) arrive.delete(record);
          end else if (shown++ < 8) begin
            fail($sformatf("%s: slice %0d slot %0d holds an atom not expected: id %0d pos (%0d %0d %0d)",
                           when, k, slot, identity(record), position(record, 0), position(record, 1),
                           position(record, 2)));
          end else begin
            fail("");
          end
        end
      end
    endtask

    // box read back against the kept atoms and the arrivals, less 'dropped' arrivals
    task automatic check_box(int dropped, input string when);
      int stay [record_t];
      int arrive [record_t];
      int shown;
      int missing_arrivals;
      stay = expect_stay;
      arrive = expect_arrive;
      match_box(stay, arrive, when, shown);
      foreach (stay[record]) begin
        if (shown++ < 8) begin
          fail($sformatf("%s: kept atom missing from the box: id %0d pos (%0d %0d %0d)", when,
                         identity(record), position(record, 0), position(record, 1), position(record, 2)));
        end else begin
          fail("");
        end
      end
      missing_arrivals = 0;
      foreach (arrive[record]) missing_arrivals += arrive[record];
      if (missing_arrivals != dropped) begin
        fail($sformatf("%s: %0d arrivals missing from the box, %0d expected dropped", when,
                       missing_arrivals, dropped));
      end
    endtask

    // prediction of the departures, markers and kept atoms from the box read back
    task automatic predict_step(int step);
      expect_stay.delete();
      leavers_expected = 0;
      range_expected = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          fate_t fate;
          if (!box_used[k][slot]) continue;
          fate = classify(box_record[k][slot], halo, node_x, node_y, node_z, step);
          if (fate.leaves) begin
            expect_tx[fate.port][fate.flit]++;
            leavers_expected++;
          end else begin
            expect_stay[box_record[k][slot]]++;
            if (fate.range_error) range_expected++;
          end
        end
      end
      for (int index = 0; index < NEIGHBOR_COUNT; index++) begin
        int dx;
        int dy;
        int dz;
        neighbor_offset(index, dx, dy, dz);
        expect_tx[departure_port(dx, dy, dz)][marker_flit(dx, dy, dz, node_x, node_y, node_z, step)]++;
      end
    endtask

    // departures seen so far against the prediction
    task automatic verify_departures(bit complete, input string when);
      int shown;
      shown = 0;
      while (verified_tx < tx_log.size()) begin
        departure_t departure;
        departure = tx_log[verified_tx];
        verified_tx++;
        if (expect_tx[departure.port].exists(departure.flit)) begin
          if (--expect_tx[departure.port][departure.flit] == 0) expect_tx[departure.port].delete(departure.flit);
        end else begin
          string hint;
          hint = "";
          for (int n = 0; n < PORT_COUNT; n++) begin
            foreach (expect_tx[n][flit]) begin
              if (flit[1:0] == KIND_ATOM && departure.flit[1:0] == KIND_ATOM
                  && identity(flit[255:64]) == identity(departure.flit[255:64])) begin
                hint = $sformatf("; expected on tx%0d as %s", n, describe(flit));
              end
            end
          end
          if (shown++ < 8) begin
            fail($sformatf("%s: tx%0d at cycle %0d: flit not predicted: %s%s", when, departure.port,
                           departure.seen_at, describe(departure.flit), hint));
          end else begin
            fail("");
          end
        end
      end
      if (complete) begin
        for (int n = 0; n < PORT_COUNT; n++) begin
          foreach (expect_tx[n][flit]) begin
            if (shown++ < 8) fail($sformatf("%s: tx%0d never sent %s", when, n, describe(flit)));
            else fail("");
          end
          expect_tx[n].delete();
        end
      end
    endtask

    task automatic wait_tx_quiet();
      int unsigned last;
      int still;
      still = 0;
      last = tx_log.size();
      while (still < 64) begin
        @(posedge clk_core);
        if (tx_log.size() == last) still++;
        else still = 0;
        last = tx_log.size();
      end
    endtask

    // lists and cell table read back against the slots read back
    task automatic check_lists(input string when);
      logic [5:0] cells [SLICE_COUNT][SLOT_COUNT];
      logic [63:0] word_a [LIST_WORDS];
      logic [63:0] word_b [LIST_WORDS];
      int shown;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) cells[k][slot] = cell_of(box_record[k][slot]);
      end
      lists.build(box_used, cells);

      clear_responses();
      for (int w = 0; w < LIST_WORDS; w++) begin
        request(w % 2, OP_LIST, w, '0);
        request(2 + w % 2, OP_LIST, 128 + w, '0);
      end
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, LIST_WORDS / 2, "the list read-back");
        while (chan_done[k].size() > 0) begin
          response_t entry;
          entry = chan_done[k].pop_front();
          if (entry.data[191:64] != 0) fail($sformatf("%s: list word %0d with upper bits set", when, entry.address));
          if (entry.address[7]) word_b[entry.address[6:0]] = entry.data[63:0];
          else word_a[entry.address[6:0]] = entry.data[63:0];
        end
      end
      shown = 0;
      for (int i = 0; i < lists.list_a.size(); i++) begin
        logic [15:0] seen;
        seen = word_a[i / 4][16 * (i % 4) +: 16];
        if (seen != lists.list_a[i]) begin
          shown++;
          fail((shown > 6) ? "" : $sformatf("%s: list A entry %0d is %h, expected %h (slice %0d slot %0d)", when, i, seen,
                         lists.list_a[i], lists.list_a[i][9:8], lists.list_a[i][7:0]));
        end
      end
      for (int i = 0; i < lists.list_b.size(); i++) begin
        logic [15:0] seen;
        seen = word_b[i / 4][16 * (i % 4) +: 16];
        if (seen != lists.list_b[i]) begin
          shown++;
          fail((shown > 12) ? "" : $sformatf("%s: list B entry %0d is %h, expected %h (slice %0d slot %0d)", when, i, seen,
                         lists.list_b[i], lists.list_b[i][9:8], lists.list_b[i][7:0]));
        end
      end

      clear_responses();
      for (int c = 0; c < CELL_COUNT; c++) request(c % SLICE_COUNT, OP_TABLE, c, '0);
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, CELL_COUNT / SLICE_COUNT, "the cell table read-back");
        while (chan_done[k].size() > 0) begin
          response_t entry;
          logic [191:0] expected;
          entry = chan_done[k].pop_front();
          expected = lists.table_word(int'(entry.address[5:0]));
          if (entry.data != expected) begin
            shown++;
            fail((shown > 18) ? "" : $sformatf("%s: cell %0d table word %h, expected %h", when, entry.address[5:0],
                           entry.data[63:0], expected[63:0]));
          end
        end
      end
    endtask

    // A table read while count and scatter rewrite the table may return old, new or partly
    // written values, so each field must hold its value of the last step or of this one.
    function automatic bit old_or_new(logic [191:0] seen, logic [191:0] old_word, logic [191:0] new_word);
      logic [191:0] fields;
      fields = '0;
      fields[8:0] = '1;
      fields[25:16] = '1;
      fields[40:32] = '1;
      fields[57:48] = '1;
      if ((seen & ~fields) != 0) return 0;
      for (int lsb = 0; lsb < 64; lsb += 16) begin
        logic [9:0] value;
        value = seen[lsb +: 10] & fields[lsb +: 10];
        if (value != (old_word[lsb +: 10] & fields[lsb +: 10]) && value != (new_word[lsb +: 10] & fields[lsb +: 10])) return 0;
      end
      return 1;
    endfunction

    task automatic check_table_reads(logic [191:0] old_table [CELL_COUNT], response_t reads [$],
                                     response_t registers [$], int unsigned done_at);
      int late_reads;
      int late_registers;
      int shown;
      int c;
      logic [191:0] seen;
      logic [191:0] old_word;
      logic [191:0] new_word;
      late_reads = 0;
      late_registers = 0;
      shown = 0;

      // The simulator loses a task's local counts across a method call in the same loop, so the
      // reads that met the count and scatter are counted apart from the checks.
      foreach (reads[i]) late_reads += int'(int'(reads[i].answered) + 590 > int'(done_at));
      foreach (registers[i]) late_registers += int'(int'(registers[i].answered) + 590 > int'(done_at));
      for (int i = 0; i < reads.size(); i++) begin
        c = int'(reads[i].address[5:0]);
        if (!old_or_new(reads[i].data, old_table[c], lists.table_word(c))) begin
          shown++;
          fail((shown > 6) ? "" : $sformatf("cell %0d table read taken %0d cycles before done returned %h, old %h, new %h", c,
                         int'(done_at) - int'(reads[i].accepted), reads[i].data[63:0], old_table[c][63:0],
                         lists.table_word(c) & 192'({64{1'b1}})));
        end
      end
      for (int i = 0; i < registers.size(); i++) begin
        c = int'(registers[i].address[5:0]);
        old_word = old_table[c];
        new_word = lists.table_word(c);
        if (c % 2 == 1) begin
          old_word = {160'b0, old_word[63:32]};
          new_word = {160'b0, new_word[63:32]};
        end else begin
          old_word = {160'b0, old_word[31:0]};
          new_word = {160'b0, new_word[31:0]};
        end
        seen = registers[i].data;
        if (!old_or_new(seen, old_word, new_word)) begin
          shown++;
          fail((shown > 12) ? "" : $sformatf("CELL_%s %0d read %0d cycles before done returned %h, old %h, new %h", (c % 2) ? "B" : "A", c,
                         int'(done_at) - int'(registers[i].answered), seen[31:0], old_word[31:0], new_word[31:0]));
        end
      end
      $display("table reads through count and scatter: %0d of %0d on the channels, %0d of %0d on the register port",
               late_reads, reads.size(), late_registers, registers.size());
      if (late_reads == 0 || late_registers == 0) fail("no table read met the count and scatter");
    endtask

    task automatic check_cell_registers(input string when);
      for (int c = 0; c < CELL_COUNT; c += 21) begin
        logic [31:0] expected_a;
        logic [31:0] expected_b;
        expected_a = {6'b0, 10'(lists.count_a[c]), 7'b0, 9'(lists.start_a[c])};
        expected_b = {6'b0, 10'(lists.count_b[c]), 7'b0, 9'(lists.start_b[c])};
        reg_expect(REG_CELL + 16'(8 * c), expected_a, 32'hffff_ffff, $sformatf("%s CELL_A %0d", when, c));
        reg_expect(REG_CELL + 16'(8 * c + 4), expected_b, 32'hffff_ffff, $sformatf("%s CELL_B %0d", when, c));
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // step control

    task automatic pulse_step_start();
      int waited;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) word_state[k][slot] = WORD_OF_RECORD;
      end
      words_final = 0;
      @(posedge clk_core);
      step_start <= 1'b1;
      @(posedge clk_core);
      step_start <= 1'b0;
      waited = 0;
      while (step_done && waited < 20) begin
        @(posedge clk_core);
        waited++;
      end
      if (step_done) fail("step_done still high 20 cycles after step_start");
    endtask

    task automatic wait_channels_open(int limit);
      int waited;
      waited = 0;
      @(posedge clk_core);
      while ((measuring || sc_req_ready != 4'b1111) && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= limit) fail("slot channels did not reopen after the scan");
    endtask

    task automatic wait_step_done(int limit, input string when);
      int waited;
      waited = 0;
      while (!step_done && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (!step_done) begin
        fail($sformatf("%s: step_done not raised within %0d cycles", when, limit));
      end else begin
        step_number = (step_number + 1) % 65536;
        words_final = 1;
      end
    endtask

    // the bench router holds as many flits of a blocked port as it has room for
    task automatic wait_router_full(int port, int limit);
      int waited;
      waited = 0;
      while (tx_withheld[port] < ROUTER_DEPTH && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    // all arrivals sent and their buffers freed
    task automatic wait_links_idle(int limit, input string when);
      int waited;
      bit busy;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        busy = 0;
        for (int n = 0; n < PORT_COUNT; n++) begin
          if (rx_queue[n].size() > 0 || rx_credit_count[n] - rx_flit_count[n] + rx_usable[n].size() < RX_CREDITS) busy = 1;
        end
      end while (busy && waited < limit);
      if (busy) begin
        for (int n = 0; n < PORT_COUNT; n++) begin
          fail($sformatf("%s: rx%0d has %0d flits waiting and %0d of %0d credits back", when, n,
                         rx_queue[n].size(), rx_credit_count[n] - rx_flit_count[n], RX_CREDITS));
        end
      end
    endtask

    // every port's credits back in the hands of their owners
    task automatic check_credits_settled(input string when);
      for (int n = 0; n < PORT_COUNT; n++) begin
        logic [31:0] held;
        if (rx_credit_count[n] - rx_flit_count[n] != RX_CREDITS) begin
          fail($sformatf("%s: rx%0d: router holds %0d credits, expected %0d", when, n,
                         rx_credit_count[n] - rx_flit_count[n], RX_CREDITS));
        end
        reg_read_word(REG_TX_CREDITS + 16'(4 * n), held);
        if (int'(held[4:0]) != tx_held[n]) begin
          fail($sformatf("%s: TX_CREDITS %0d reads %0d, the router has given %0d", when, n, held[4:0], tx_held[n]));
        end
      end
    endtask

    // after a step, departures complete, box and lists checked
    task automatic close_step(int dropped, input string when);
      wait_tx_quiet();
      verify_departures(1, when);
      read_box();
      check_box(dropped, when);
      check_lists(when);
      expect_stay.delete();
      expect_arrive.delete();
    endtask

    // ---------------------------------------------------------------------------------------
    // bring-up

    task automatic reset_all();
      -> core_reset_assert;
      -> reg_reset_assert;
      reset_seen = 1'b1;
      wait_cycles(20);
      #(period_ns * 0.37);
      -> reg_reset_release;
      wait_cycles(3);
      #(period_ns * 0.41);
      -> core_reset_release;
    endtask

    task automatic wait_links_up(input string when);
      int waited;
      bit up;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        up = 1;
        for (int n = 0; n < PORT_COUNT; n++) begin
          if (rx_credit_count[n] != RX_CREDITS || tx_held[n] != ROUTER_DEPTH) up = 0;
        end
      end while (!up && waited < 400);
      if (!up) begin
        for (int n = 0; n < PORT_COUNT; n++) begin
          fail($sformatf("%s: port %0d: unit advertised %0d rx credits (expected %0d), holds %0d tx credits",
                         when, n, rx_credit_count[n], RX_CREDITS, tx_held[n]));
        end
      end
    endtask

    task automatic configure(logic [2:0] x, logic [2:0] y, logic [2:0] z, int halo_value);
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (box_used[k][slot] && word_state[k][slot] == WORD_OF_RECORD && words_final) begin
            word_pinned[k][slot] = mask_word(box_record[k][slot], halo);
            word_state[k][slot] = WORD_PINNED;
          end
        end
      end
      node_x = x;
      node_y = y;
      node_z = z;
      halo = halo_value;
      reg_write_word(REG_NODE, {13'b0, z, 5'b0, y, 5'b0, x});
      reg_write_word(REG_HALO, 32'(halo_value));
      reg_expect(REG_NODE, {13'b0, z, 5'b0, y, 5'b0, x}, 32'hffff_ffff, "NODE");
      reg_expect(REG_HALO, 32'(halo_value), 32'hffff_ffff, "HALO");
    endtask

    task automatic bring_up();
      reset_all();
      wait_links_up("after reset");
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          box_used[k][slot] = 0;
          box_record[k][slot] = '0;
        end
      end
      forget_words();
      configure(3'd3, 3'd5, 3'd6, 1 << 20);
    endtask

    // a full box, stayers wherever the plan has no record
    task automatic write_full_box(record_t plan [SLICE_COUNT][SLOT_COUNT], bit planned [SLICE_COUNT][SLOT_COUNT]);
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          write_slot(k, slot, planned[k][slot] ? plan[k][slot] : stayer());
        end
      end
      wait_requests_taken();
    endtask

    // ---------------------------------------------------------------------------------------
    // sustained workload, fill an empty box and migrate a full one

    task automatic test_workload();
      int scan_fill;
      int scan_full;
      real arrival_rate;
      int read_latency;
      int arrival_latency;
      int list_latency;
      int probe_source;
      int polled [SLICE_COUNT];
      logic [25:0] skip;
      record_t probe;
      record_t plan [SLICE_COUNT][SLOT_COUNT];
      bit planned [SLICE_COUNT][SLOT_COUNT];
      int extra;
      logic [191:0] old_table [CELL_COUNT];
      response_t table_reads [$];
      response_t table_registers [$];

      cycle_limit = 60000;
      bring_up();

      // step 0, arrivals queued while idle are held until the scan
      probe_source = neighbor_index(1, 0, 0);
      skip = '0;
      skip[probe_source] = 1'b1;
      send_arrivals(1000, 0);
      send_markers(0, skip);
      wait_cycles(40);
      expect_phase(PHASE_IDLE, "before the first step");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS with arrivals held while idle");
      predict_step(0);
      rate_state = 0;
      pulse_step_start();
      wait_channels_open(3000);
      scan_fill = scan_figure();
      rate_arrivals = 0;
      rate_cycles = 0;
      rate_from = reopen_edge + 16;
      rate_state = 1;
      wait_links_idle(6000, "fill");
      arrival_rate = 0.0;
      if (rate_state != 2 || rate_cycles == 0) fail("arrival rate window did not close");
      else arrival_rate = real'(rate_arrivals) / real'(rate_cycles);
      wait_cycles(32);
      expect_phase(PHASE_DRAIN, "fill, before the last marker");
      reg_expect(REG_MARKERS, {6'b0, ~skip}, 32'hffff_ffff, "MARKERS before the last marker");
      reg_expect(REG_ATOMS, {5'b0, 11'd1000, 5'b0, 11'd1000}, 32'hffff_ffff, "ATOMS in drain");
      reg_expect(REG_DEPARTED, 32'h0, 32'hffff_ffff, "DEPARTED in drain");
      read_box();
      check_box(0, "fill, in drain");

      // probe atom, its slot polled on every channel every cycle
      clear_responses();
      probe = atom_at(int'($urandom_range(BOX / 4 - 1)), int'($urandom_range(BOX / 4 - 1)),
                      int'($urandom_range(BOX / 4 - 1)));
      probe_flit = neighbor_flit(KIND_ATOM, probe_source, probe, 0);
      probe_edge = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        polled[k] = first_free(k);
        for (int i = 0; i < 48; i++) request(k, OP_READ, polled[k], '0);
      end
      wait_cycles(4);
      send_atom(probe_source, probe, 0);
      send_marker(probe_source, 0);
      arrival_latency = 9999;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, 48, "the arrival probe");
        foreach (chan_done[k][i]) begin
          int latency;
          latency = int'(chan_done[k][i].accepted) + READ_TAKEN_TO_SRAM - int'(probe_edge);
          if (chan_done[k][i].data == probe && latency < arrival_latency) arrival_latency = latency;
        end
      end
      if (arrival_latency == 9999) begin
        fail($sformatf("probe atom not seen in the first free slots %0d %0d %0d %0d", polled[0], polled[1],
                       polled[2], polled[3]));
      end
      wait_step_done(4000, "fill");
      wait_cycles(1);
      list_latency = int'(done_edge) - int'(probe_edge);
      expect_phase(PHASE_DONE, "after the fill");
      reg_expect(REG_STEP, 32'd1, 32'hffff_ffff, "STEP after the fill");
      close_step(0, "fill");
      check_cell_registers("fill");
      check_credits_settled("fill");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after the fill");

      // read latency, one request alone on each channel
      read_latency = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        clear_responses();
        wait_cycles(4);
        request(k, OP_READ, 7, '0);
        wait_responses(k, 1, "a single read");
        if (chan_done[k].size() > 0) begin
          int latency;
          latency = int'(chan_done[k][0].answered) - int'(chan_done[k][0].accepted);
          if (latency > read_latency) read_latency = latency;
        end
      end

      // step 1, a full box with departures in every direction
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) planned[k][slot] = 0;
      end
      for (int index = 0; index < NEIGHBOR_COUNT; index++) begin
        int dx;
        int dy;
        int dz;
        neighbor_offset(index, dx, dy, dz);
        for (int copy = 0; copy < 3; copy++) begin
          int k;
          int slot;
          k = (index + copy) % SLICE_COUNT;
          slot = 5 + 9 * index + 3 * copy;
          plan[k][slot] = leaver(dx, dy, dz);
          planned[k][slot] = 1;
        end
      end
      for (int k = 0; k < SLICE_COUNT; k++) begin
        plan[k][240] = leaver(1, 0, 0);
        plan[k][241] = leaver(1, 1, 1);
        plan[k][242] = leaver(-1, 0, -1);
        planned[k][240] = 1;
        planned[k][241] = 1;
        planned[k][242] = 1;
      end
      plan[2][255] = leaver(0, -1, 0);
      planned[2][255] = 1;
      plan[0][250] = out_of_range(0);
      plan[1][251] = out_of_range(1);
      plan[3][252] = out_of_range(2);
      planned[0][250] = 1;
      planned[1][251] = 1;
      planned[3][252] = 1;
      extra = 0;
      while (extra < 30) begin
        int k;
        int slot;
        int index;
        int dx;
        int dy;
        int dz;
        k = int'($urandom_range(SLICE_COUNT - 1));
        slot = int'($urandom_range(SLOT_COUNT - 1));
        if (planned[k][slot]) continue;
        index = int'($urandom_range(NEIGHBOR_COUNT - 1));
        neighbor_offset(index, dx, dy, dz);
        plan[k][slot] = leaver(dx, dy, dz);
        planned[k][slot] = 1;
        extra++;
      end
      write_full_box(plan, planned);
      predict_step(1);
      send_arrivals(100, 1);
      send_markers(1, '0);
      wait_cycles(30);
      for (int c = 0; c < CELL_COUNT; c++) old_table[c] = lists.table_word(c);
      pulse_step_start();
      wait_channels_open(3000);
      scan_full = scan_figure();

      // cell table reads from every channel and the register port until done
      clear_responses();
      fork
        begin
          int table_cell;
          table_cell = 0;
          while (!step_done) begin
            for (int k = 0; k < SLICE_COUNT; k++) begin
              if (chan_queue[k].size() < 2) begin
                request(k, OP_TABLE, 64 * k + table_cell, '0);
                table_cell = (table_cell + 5) % CELL_COUNT;
              end
            end
            @(posedge clk_core);
          end
        end
        begin
          int table_cell;
          table_cell = 0;
          while (!step_done) begin
            logic [31:0] value;
            int unsigned asked;
            asked = cycle;
            reg_read_word(REG_CELL + 16'(8 * table_cell + 4 * (table_cell % 2)), value);
            table_registers.push_back('{OP_TABLE, 8'(table_cell), 192'(value), asked, cycle, '0});
            table_cell = (table_cell + 7) % CELL_COUNT;
          end
        end
      join
      wait_step_done(8000, "migration");
      wait_requests_taken();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, chan_done[k].size() + chan_wait[k].size(), "the table reads");
        while (chan_done[k].size() > 0) table_reads.push_back(chan_done[k].pop_front());
      end
      close_step(0, "migration");
      check_table_reads(old_table, table_reads, table_registers, done_edge);
      check_cell_registers("migration");
      check_credits_settled("migration");
      expect_counter(REG_CNT_RANGE, range_expected, "CNT_RANGE after the migration");
      reg_expect(REG_ERRORS, 32'h1 << ERR_RANGE, 32'h1ff, "ERRORS after the migration");
      reg_expect(REG_STEP, 32'd2, 32'hffff_ffff, "STEP after the migration");

      $display("scan of the empty box %0d cycles, of the full box %0d cycles", scan_fill, scan_full);
      $display("FIGURE scan_cycles %0d", (scan_full > scan_fill) ? scan_full : scan_fill);
      $display("FIGURE arrival_rate %.3f", arrival_rate);
      $display("FIGURE read_latency %0d", read_latency);
      $display("FIGURE arrival_latency %0d", arrival_latency);
      $display("FIGURE list_latency %0d", list_latency);
    endtask

    // ---------------------------------------------------------------------------------------
    // a box of 'count' atoms per slice, every 'every'-th a leaver in a random direction

    task automatic write_some(int count, int every);
      for (int slot = 0; slot < count; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          if (slot % every == 0) begin
            int dx;
            int dy;
            int dz;
            neighbor_offset(int'($urandom_range(NEIGHBOR_COUNT - 1)), dx, dy, dz);
            write_slot(k, slot, leaver(dx, dy, dz));
          end else begin
            write_slot(k, slot, stayer());
          end
        end
      end
      wait_requests_taken();
    endtask

    task automatic forget_box();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          box_used[k][slot] = 0;
          box_record[k][slot] = '0;
        end
      end
      for (int n = 0; n < PORT_COUNT; n++) expect_tx[n].delete();
      expect_stay.delete();
      expect_arrive.delete();
      forget_words();
    endtask

    // forget what was in flight at a core reset
    task automatic after_core_reset();
      flush_links();
      verified_tx = tx_log.size();
      forget_box();
      step_number = 0;
    endtask

    // ---------------------------------------------------------------------------------------
    // core reset alone in mid-traffic

    task automatic test_reset_core();
      int waited;
      record_t written;
      logic [31:0] status;
      bit status_done;

      cycle_limit = 60000;
      bring_up();
      write_some(64, 4);
      predict_step(0);
      send_arrivals(60, 0);
      tx_delay[0] = 40;
      pulse_step_start();
      wait_channels_open(3000);
      send_arrivals(120, 0);

      // wait for departures and arrivals in flight, then assert between edges
      waited = 0;
      do begin
        @(posedge clk_core);
        #(period_ns * 0.3);
        waited++;
      end while (!(tx_valid != 0 && rx_valid != 0) && waited < 2000);
      if (waited >= 2000) fail("no moment with departures, arrivals and open channels in flight");
      $display("core reset at cycle %0d: tx_valid %b rx_valid %b rx_credit %b req_ready %b", cycle, tx_valid,
               rx_valid, rx_credit, sc_req_ready);
      -> core_reset_assert;
      #(period_ns * 0.2);
      check_core_outputs_low("just after the core reset asserts");
      verify_departures(0, "before the core reset");
      after_core_reset();
      tx_delay[0] = ROUTER_TURNAROUND;

      // a channel write and read wait at the pins through the reset
      written = stayer();
      write_slot(1, 5, written);
      request(1, OP_READ, 5, '0);
      clear_responses();
      wait_cycles(12);
      @(posedge clk_core);
      #(period_ns * 0.4);
      -> core_reset_release;

      // and a register read in the first register cycle after release
      status_done = 0;
      fork
        begin
          reg_read_word(REG_STATUS, status);
          status_done = 1;
        end
      join_none
      wait_links_up("after the core reset");
      wait_responses(1, 1, "the read after the core reset");
      if (chan_done[1].size() > 0 && chan_done[1][0].data != written) begin
        fail($sformatf("slot read after the core reset returned %h, expected %h", chan_done[1][0].data, written));
      end
      waited = 0;
      while (!status_done && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!status_done) fail("register read after the core reset never completed");
      else if (status[3:0] != 4'd0) fail($sformatf("STATUS after the core reset %h, expected idle", status));
      reg_expect(REG_STEP, 32'h0, 32'hffff_ffff, "STEP after the core reset");
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff, "MARKERS after the core reset");
      reg_expect(REG_ATOMS, 32'h0, 32'hffff_ffff, "ATOMS after the core reset");
      check_credits_settled("after the core reset");

      // the unit runs a whole step after the reset
      configure(3'd7, 3'd0, 3'd2, 1 << 21);
      write_some(40, 3);
      predict_step(0);
      send_arrivals(36, 0);
      send_markers(0, '0);
      pulse_step_start();
      wait_step_done(6000, "step after the core reset");
      close_step(0, "step after the core reset");
      check_credits_settled("step after the core reset");

      // reset again in done, with step_done high and a read response held
      rsp_hold[2] = 1;
      request(2, OP_READ, 3, '0);
      waited = 0;
      do begin
        @(posedge clk_core);
        #(period_ns * 0.3);
        waited++;
      end while (!sc_rsp_valid[2] && waited < 100);
      if (!sc_rsp_valid[2] || !step_done) fail("no held response in done before the second core reset");
      -> core_reset_assert;
      #(period_ns * 0.2);
      check_core_outputs_low("just after the second core reset asserts");
      after_core_reset();
      wait_cycles(6);
      #(period_ns * 0.55);
      -> core_reset_release;
      rsp_hold[2] = 0;
      wait_links_up("after the second core reset");
      wait_cycles(20);
      expect_phase(PHASE_IDLE, "after the second core reset");
      if (step_done) fail("step_done high after the second core reset");
    endtask

    // ---------------------------------------------------------------------------------------
    // register reset alone in mid-access

    // a read acknowledged, then a register reset that spans one register clock edge
    task automatic cut_acknowledged_read(logic [15:0] address);
      reg_request_until_ack(1'b0, address, reg_wdata, 100, "no acknowledge before the short register reset");
      #(1.3);
      -> reg_reset_assert;
      reg_req = 1'b0;
      @(posedge clk_reg);
      #(1.9);
      -> reg_reset_release;
    endtask

    // STATUS polled until the step reaches count or scatter, where cell-table reads wait
    task automatic wait_tables_busy(input string when);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read_word(REG_STATUS, status);
        polls++;
      end while (!(status[2:0] inside {3'd4, 3'd5}) && status[2:0] != 3'(PHASE_DONE) && polls < 400);
      if (!(status[2:0] inside {3'd4, 3'd5})) fail($sformatf("%s: count or scatter not seen, phase %0d", when, status[2:0]));
    endtask

    // A CELL_A read cut by the register reset. The reset asserts in the register cycle after
    // the port raises its request, so the core has already taken the read, and in count or
    // scatter the read is still waiting for the table.
    task automatic cut_waiting_table_read(int cell_index);
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_write <= 1'b0;
      reg_addr <= REG_CELL + 16'(8 * cell_index);
      repeat (2) @(posedge clk_reg);
      #(1.1);
      -> reg_reset_assert;
      reg_req = 1'b0;
    endtask

    // one step of stayers, with a table read cut by a long or a one-edge register reset
    task automatic step_with_cut_table_read(bit short_reset, input string when);
      int waited;
      bit acked;

      predict_step(step_number);
      send_markers(step_number, '0);
      pulse_step_start();
      wait_tables_busy(when);
      cut_waiting_table_read(21);
      if (short_reset) begin
        @(posedge clk_reg);
        #(1.9);
      end else begin
        repeat (3) @(posedge clk_reg);
        #(2.1);
      end
      -> reg_reset_release;

      // new accesses at once, while the core still holds the cut read
      if (short_reset) begin
        reg_write_word(REG_TIMEOUT, 32'h0012_3456);
        reg_expect(REG_TIMEOUT, 32'h0012_3456, 32'hffff_ffff, $sformatf("%s: TIMEOUT written after the release", when));
        reg_expect(REG_NODE, {13'b0, node_z, 5'b0, node_y, 5'b0, node_x}, 32'hffff_ffff,
                   $sformatf("%s: NODE read after the release", when));
        reg_write_word(REG_TIMEOUT, 32'h0);
      end

      // no acknowledge of the cut read, also when its table read ends at done
      acked = 0;
      waited = 0;
      while (!step_done && waited < 6000) begin
        @(posedge clk_core);
        acked |= reg_ack;
        waited++;
      end
      repeat (40) begin
        @(posedge clk_core);
        acked |= reg_ack;
      end
      if (acked) fail($sformatf("%s: reg_ack high with reg_req low", when));
      wait_step_done(6000, when);
      close_step(0, when);
      check_cell_registers(when);
      reg_expect(REG_STEP, 32'(step_number), 32'hffff_ffff, $sformatf("%s: STEP", when));
    endtask

    task automatic expect_ack_low(int edges, input string when);
      bit seen;
      #(0.3);
      seen = reg_ack;
      repeat (edges) begin
        @(posedge clk_reg);
        #(0.3);
        seen |= reg_ack;
      end
      if (seen) fail($sformatf("reg_ack high %s", when));
    endtask

    task automatic test_reset_reg();
      logic [31:0] value;
      int waited;
      bit node_done;
      int unsigned acked_at;

      cycle_limit = 60000;
      bring_up();
      write_some(64, 5);
      predict_step(0);
      send_arrivals(40, 0);
      send_markers(0, '0);
      rx_hold[5] = 1;
      pulse_step_start();
      wait_cycles(20);

      // a TIMEOUT write cut by the register reset
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= REG_TIMEOUT;
      reg_wdata <= 32'h00ff_ff00;
      @(posedge clk_reg);
      #(1.1);
      if (reg_ack) fail("register acknowledge within one register cycle; the reset does not cut the access");
      -> reg_reset_assert;
      reg_req = 1'b0;
      reg_write = 1'b0;
      #(0.5);
      if (reg_ack) fail("reg_ack high just after the register reset asserts");
      repeat (4) @(posedge clk_reg);
      #(1.7);
      -> reg_reset_release;

      // an access in the first register cycle after release
      reg_expect(REG_NODE, {13'b0, node_z, 5'b0, node_y, 5'b0, node_x}, 32'hffff_ffff, "NODE just after the register reset");
      reg_read_word(REG_TIMEOUT, value);
      if (value != 32'h0 && value != 32'h00ff_ff00) fail($sformatf("TIMEOUT after a cut write reads %h", value));
      reg_write_word(REG_TIMEOUT, 32'h0);
      reg_expect(REG_TIMEOUT, 32'h0, 32'hffff_ffff, "TIMEOUT rewritten after the register reset");

      // a register reset while reg_ack is high
      reg_request_until_ack(1'b0, REG_HALO, reg_wdata, 100, "no acknowledge before the register reset with the acknowledge high");
      #(1.3);
      -> reg_reset_assert;
      #(0.5);
      if (reg_ack) fail("reg_ack high just after a register reset that met a high acknowledge");
      reg_req = 1'b0;
      repeat (3) @(posedge clk_reg);
      #(2.1);
      -> reg_reset_release;
      reg_expect(REG_HALO, 32'(halo), 32'hffff_ffff, "HALO just after the second register reset");

      // a register reset over one register edge while reg_ack is high, then no access
      cut_acknowledged_read(REG_HALO);
      expect_ack_low(8, "after a short register reset released with reg_req low");
      reg_expect(REG_NODE, {13'b0, node_z, 5'b0, node_y, 5'b0, node_x}, 32'hffff_ffff, "NODE after the short register reset");

      // the same, with a read of another register in the first register cycle after release
      cut_acknowledged_read(REG_HALO);
      fork
        expect_ack_low(2, "in the first register cycles after a short register reset");
      join_none
      reg_expect(REG_NODE, {13'b0, node_z, 5'b0, node_y, 5'b0, node_x}, 32'hffff_ffff,
                 "NODE read just after the short register reset");

      // the core ran on
      rx_hold[5] = 0;
      wait_step_done(6000, "step across the register reset");
      close_step(0, "step across the register reset");
      reg_expect(REG_STEP, 32'd1, 32'hffff_ffff, "STEP after the register reset");

      // a cell-table read waiting for count and scatter, cut by the register reset
      step_with_cut_table_read(0, "step with a table read cut by a register reset");
      step_with_cut_table_read(1, "step with a table read cut by a one-edge register reset");

      // a register request while the core is in reset waits for its release
      @(posedge clk_core);
      #(period_ns * 0.3);
      -> core_reset_assert;
      after_core_reset();
      node_done = 0;
      fork
        begin
          reg_read_word(REG_NODE, value);
          node_done = 1;
        end
      join_none
      acked_at = 0;
      repeat (300) begin
        @(posedge clk_core);
        if (reg_ack && acked_at == 0) acked_at = cycle;
      end
      if (acked_at != 0) fail("register request acknowledged while the core is in reset");
      #(period_ns * 0.45);
      -> core_reset_release;
      waited = 0;
      while (!node_done && waited < 3000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!node_done) fail("register request during the core reset never acknowledged after release");
      else if (value != 32'h0) fail($sformatf("NODE after the core reset reads %h, expected its reset value 0", value));
      wait_links_up("after the core reset");
    endtask

    // ---------------------------------------------------------------------------------------
    // register map

    task automatic test_regs();
      logic [15:0] unmapped [$];
      logic [31:0] value;
      int waited;
      flit_t bad;

      cycle_limit = 120000;
      reset_all();
      wait_links_up("after reset");
      forget_box();

      // reset values
      reg_expect(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reset");
      reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS reset");
      reg_expect(REG_NODE, 32'h0, 32'hffff_ffff, "NODE reset");
      reg_expect(REG_HALO, 32'h0, 32'hffff_ffff, "HALO reset");
      reg_expect(REG_STEP, 32'h0, 32'hffff_ffff, "STEP reset");
      reg_expect(REG_TIMEOUT, 32'h0, 32'hffff_ffff, "TIMEOUT reset");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS reset");
      for (logic [15:0] address = REG_CNT_OVERFLOW; address <= REG_CNT_WRITE_REFUSED; address += 4) begin
        reg_expect(address, 32'h0, 32'hffff_ffff, "counter reset");
      end
      for (int n = 0; n < PORT_COUNT; n++) begin
        reg_expect(REG_TX_CREDITS + 16'(4 * n), 32'(ROUTER_DEPTH), 32'hffff_ffff, "TX_CREDITS after the router advertised");
      end
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff, "MARKERS reset");
      reg_expect(REG_ATOMS, 32'h0, 32'hffff_ffff, "ATOMS reset");
      reg_expect(REG_DEPARTED, 32'h0, 32'hffff_ffff, "DEPARTED reset");

      // unmapped addresses read 0 and ignore writes
      unmapped = '{16'h01C, 16'h03C, 16'h064, 16'h080, 16'h100, 16'h3FC, 16'h600, 16'h800, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_write_word(unmapped[i], 32'hffff_ffff);
        reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped");
      end

      // fields and read-only registers
      reg_write_word(REG_NODE, 32'hffff_ffff);
      reg_expect(REG_NODE, 32'h0007_0707, 32'hffff_ffff, "NODE fields");
      reg_write_word(REG_HALO, 32'hffff_ffff);
      reg_expect(REG_HALO, 32'h00ff_ffff, 32'hffff_ffff, "HALO field");
      reg_write_word(REG_TIMEOUT, 32'hffff_ffff);
      reg_expect(REG_TIMEOUT, 32'h00ff_ffff, 32'hffff_ffff, "TIMEOUT field");
      reg_write_word(REG_STEP, 32'hffff_ffff);
      reg_expect(REG_STEP, 32'h0000_ffff, 32'hffff_ffff, "STEP field");
      reg_write_word(REG_TIMEOUT, 32'h0);
      reg_write_word(REG_STEP, 32'd5);
      reg_expect(REG_STEP, 32'd5, 32'hffff_ffff, "STEP written in idle");
      step_number = 5;
      configure(3'd1, 3'd2, 3'd4, 1 << 22);
      reg_write_word(REG_STATUS, 32'hffff_ffff);
      reg_write_word(REG_TX_CREDITS, 32'h0);
      reg_write_word(REG_MARKERS, 32'hffff_ffff);
      reg_write_word(REG_ATOMS, 32'hffff_ffff);
      reg_write_word(REG_DEPARTED, 32'hffff_ffff);
      reg_write_word(REG_CELL, 32'hffff_ffff);
      reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a write");
      reg_expect(REG_TX_CREDITS, 32'(ROUTER_DEPTH), 32'hffff_ffff, "TX_CREDITS after a write");
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff, "MARKERS after a write");
      reg_expect(REG_ATOMS, 32'h0, 32'hffff_ffff, "ATOMS after a write");
      reg_expect(REG_DEPARTED, 32'h0, 32'hffff_ffff, "DEPARTED after a write");
      reg_expect(REG_CELL, 32'h0, 32'hffff_ffff, "CELL_A 0 after a write");
      if (step_done) fail("step_done high in idle");

      // START from the register port
      write_some(8, 4);
      predict_step(5);
      reg_write_word(REG_CONTROL, 32'h1);
      reg_read_word(REG_STATUS, value);
      if (value[2:0] == 3'd0 || value[2:0] > 3'd3) fail($sformatf("STATUS after START reads %h", value));
      waited = 0;
      do begin
        reg_read_word(REG_STATUS, value);
        waited++;
      end while (value[2:0] != 3'(PHASE_DRAIN) && waited < 100);
      if (value[2:0] != 3'(PHASE_DRAIN)) fail("START: drain never reached");
      reg_expect(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reads 0");
      reg_write_word(REG_STEP, 32'h1234);
      reg_expect(REG_STEP, 32'd5, 32'hffff_ffff, "STEP written outside idle and done");
      send_markers(5, '0);
      wait_step_done(4000, "step started by START");
      reg_expect(REG_STATUS, 32'h0000_000e, 32'hffff_ffff, "STATUS in done");
      reg_expect(REG_STEP, 32'd6, 32'hffff_ffff, "STEP after done");
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff, "MARKERS cleared at done");
      close_step(0, "step started by START");

      // step_start from done
      predict_step(6);
      send_markers(6, '0);
      pulse_step_start();
      wait_step_done(4000, "step started from done");
      reg_expect(REG_STEP, 32'd7, 32'hffff_ffff, "STEP after the second step");
      close_step(0, "step started from done");

      // FORCE_END with markers missing
      predict_step(7);
      send_markers(7, 26'h3fffc00);
      pulse_step_start();
      wait_channels_open(3000);
      wait_links_idle(2000, "before FORCE_END");
      wait_cycles(20);
      expect_phase(PHASE_DRAIN, "before FORCE_END");
      reg_expect(REG_MARKERS, 32'h0000_03ff, 32'hffff_ffff, "MARKERS before FORCE_END");
      reg_write_word(REG_CONTROL, 32'h2);
      wait_step_done(2000, "FORCE_END");
      reg_expect(REG_STATUS, 32'h0000_001e, 32'hffff_ffff, "STATUS after FORCE_END");
      reg_expect(REG_ERRORS, 32'h1 << ERR_FORCED, 32'hffff_ffff, "ERRORS after FORCE_END");
      reg_expect(REG_STEP, 32'd8, 32'hffff_ffff, "STEP after FORCE_END");
      close_step(0, "FORCE_END");

      // RW1C
      reg_write_word(REG_ERRORS, 32'h0);
      reg_expect(REG_ERRORS, 32'h1 << ERR_FORCED, 32'hffff_ffff, "ERRORS after writing 0");
      reg_write_word(REG_ERRORS, ~(32'h1 << ERR_FORCED));
      reg_expect(REG_ERRORS, 32'h1 << ERR_FORCED, 32'hffff_ffff, "ERRORS after writing other bits");
      reg_write_word(REG_ERRORS, 32'h1 << ERR_FORCED);
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after writing its bit");
      reg_expect(REG_STATUS, 32'h0000_000e, 32'hffff_ffff, "STATUS after clearing ERRORS");

      // two steps across the wrap of STEP, with traffic on every port
      reg_write_word(REG_STEP, 32'h0000_fffe);
      step_number = 16'hfffe;
      for (int i = 0; i < 2; i++) begin
        logic [25:0] skip;
        string when;
        when = $sformatf("step %h", step_number);
        skip = '0;
        skip[8] = (i == 0);
        predict_step(step_number);
        send_arrivals(24, step_number);
        send_markers(step_number, skip);
        pulse_step_start();

        // Neighbor 8, (+1, +1, -1), holds its marker back in the first step, and the markers
        // of the other 25 must leave its MARKERS bit clear.
        if (i == 0) begin
          wait_channels_open(3000);
          wait_links_idle(2000, when);
          wait_cycles(100);
          expect_phase(PHASE_DRAIN, $sformatf("%s without the marker of neighbor 8", when));
          reg_expect(REG_MARKERS, {6'b0, ~skip}, 32'hffff_ffff, $sformatf("%s: MARKERS without neighbor 8", when));
          send_marker(8, step_number);
        end
        wait_step_done(4000, when);
        close_step(0, when);
      end
      reg_expect(REG_STEP, 32'h0, 32'hffff_ffff, "STEP after 0xffff");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after the steps across the wrap");

      // a counter saturates and clears on write
      for (int i = 0; i < 65540; i++) begin
        int source;
        source = port_sources[i % PORT_COUNT][0];
        bad = neighbor_flit(KIND_MARKER, source, '0, step_number);
        bad[63] = ~bad[63];
        send_flit(i % PORT_COUNT, bad);
      end
      wait_links_idle(40000, "saturating the bad-header counter");
      wait_cycles(10);
      expect_counter(REG_CNT_BAD_HEADER, 16'hffff, "CNT_BAD_HEADER saturated");
      reg_expect(REG_ERRORS, 32'h1 << ERR_BAD_HEADER, 32'hffff_ffff, "ERRORS after bad headers");
      reg_write_word(REG_CNT_BAD_HEADER, 32'h1234);
      expect_counter(REG_CNT_BAD_HEADER, 0, "CNT_BAD_HEADER after a write");
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff, "MARKERS after bad markers");
      check_credits_settled("after the bad headers");
    endtask

    // ---------------------------------------------------------------------------------------
    // malformed inputs dropped, counted and credited

    function automatic flit_t reheader(flit_t flit, header_t header);
      return {flit[255:64], seal_header(header)};
    endfunction

    task automatic test_errors();
      record_t bad_write;
      flit_t flit;
      int source;
      int late_source;
      int corrupt_source;
      logic [25:0] skip;
      int bad_headers;
      int wrong_steps;
      int parity_errors;

      cycle_limit = 80000;
      bring_up();

      // box, with atoms out of range and one write of bad parity
      write_some(40, 6);
      write_slot(0, 60, out_of_range(0));
      write_slot(1, 61, out_of_range(1));
      write_slot(3, 62, out_of_range(2));
      bad_write = stayer();
      bad_write[100] = ~bad_write[100];
      request(2, OP_WRITE, 100, bad_write);

      // bad parity in each word through every channel, over an atom and into a free slot
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int word = 0; word < 3; word++) begin
          request(k, OP_WRITE, 6 * word + k, spoil(stayer(), word, 0, 3 * k + word));
          request(k, OP_WRITE, 120 + 3 * k + word, spoil(stayer(), word, 1, 3 * k + word));
        end
      end
      wait_requests_taken();
      clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int word = 0; word < 3; word++) begin
          request(k, OP_READ, 6 * word + k, '0);
          request(k, OP_READ, 120 + 3 * k + word, '0);
        end
      end
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, 6, "the reads after bad writes");
        foreach (chan_done[k][i]) begin
          logic [191:0] expected;
          expected = box_used[k][chan_done[k][i].address] ? box_record[k][chan_done[k][i].address] : '0;
          if (chan_done[k][i].data != expected) begin
            fail($sformatf("channel %0d: slot %0d after a write with bad parity reads %h, expected %h", k,
                           chan_done[k][i].address, chan_done[k][i].data, expected));
          end
        end
      end
      wait_cycles(20);
      expect_counter(REG_CNT_WRITE_PARITY, 1 + 6 * SLICE_COUNT, "CNT_WRITE_PARITY");
      predict_step(0);
      send_arrivals(30, 0);

      late_source = neighbor_index(0, -1, 1);
      corrupt_source = neighbor_index(-1, -1, -1);
      skip = '0;
      skip[late_source] = 1'b1;
      skip[corrupt_source] = 1'b1;
      send_markers(0, skip);
      pulse_step_start();
      wait_channels_open(3000);
      wait_links_idle(3000, "errors, good traffic");

      // malformed flits, each source on its own port
      bad_headers = 0;
      wrong_steps = 0;
      source = port_sources[0][0];
      flit = neighbor_flit(KIND_ATOM, source, stayer(), 0);
      flit[63] = ~flit[63];
      send_flit(0, flit);
      bad_headers++;
      source = port_sources[1][0];
      flit = neighbor_flit(KIND_ATOM, source, stayer(), 0);
      send_flit(1, reheader(flit, {flit[63:2], 2'b00}));
      send_flit(1, reheader(flit, {flit[63:2], 2'b11}));
      bad_headers += 2;
      source = port_sources[2][0];
      flit = neighbor_flit(KIND_ATOM, source, stayer(), 0);
      send_flit(2, reheader(flit, {flit[63:4], 2'b10, flit[1:0]}));
      send_flit(2, reheader(flit, {flit[63:14], 6'b0, flit[7:0]}));
      send_flit(2, reheader(flit, flit[63:0] | (64'h1 << 50)));
      bad_headers += 3;
      source = port_sources[3][0];
      send_flit(3, neighbor_flit(KIND_ATOM, source, stayer(), 1));
      send_flit(3, neighbor_flit(KIND_MARKER, late_source, '0, 2));
      wrong_steps += 2;
      source = port_sources[4][0];
      flit = neighbor_flit(KIND_ATOM, source, stayer(), 0);
      flit[64 + 30] = ~flit[64 + 30];
      send_flit(4, flit);
      parity_errors = 1;

      // record parity on every port, a data bit and a parity bit of each word
      for (int n = 0; n < PORT_COUNT; n++) begin
        for (int word = 0; word < 3; word++) begin
          for (int parity_bit = 0; parity_bit < 2; parity_bit++) begin
            source = port_sources[n][(word + parity_bit) % port_sources[n].size()];
            send_flit(n, neighbor_flit(KIND_ATOM, source, spoil(stayer(), word, parity_bit, n + word), 0));
            parity_errors++;
          end
        end
      end
      flit = neighbor_flit(KIND_MARKER, corrupt_source, '0, 0);
      flit[62] = ~flit[62];
      send_flit(source_port(corrupt_source), flit);
      bad_headers++;

      // a channel write outside idle and done
      request(0, OP_WRITE, 200, stayer());
      wait_requests_taken();
      wait_links_idle(2000, "errors, malformed flits");
      wait_cycles(20);
      expect_phase(PHASE_DRAIN, "after the malformed flits");
      reg_expect(REG_MARKERS, {6'b0, ~skip}, 32'hffff_ffff, "MARKERS without the wrong-step and corrupted markers");
      expect_counter(REG_CNT_BAD_HEADER, bad_headers, "CNT_BAD_HEADER");
      expect_counter(REG_CNT_WRONG_STEP, wrong_steps, "CNT_WRONG_STEP");
      expect_counter(REG_CNT_PARITY, parity_errors, "CNT_PARITY");
      expect_counter(REG_CNT_WRITE_REFUSED, 1, "CNT_WRITE_REFUSED");
      send_marker(late_source, 0);
      send_marker(corrupt_source, 0);
      wait_step_done(4000, "errors");
      close_step(0, "errors");

      // atoms written over scanned ones keep the old words until the next scan
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 1; slot < 40; slot += 7) begin
          if (box_used[k][slot]) write_slot(k, slot, stayer());
        end
      end
      wait_requests_taken();
      read_box();
      expect_counter(REG_CNT_RANGE, range_expected, "CNT_RANGE");
      expect_counter(REG_CNT_OVERFLOW, 0, "CNT_OVERFLOW");
      reg_expect(REG_ERRORS, 32'h1f8, 32'hffff_ffff, "ERRORS after the malformed inputs");
      check_credits_settled("errors");

      // every counter clears on a write
      for (logic [15:0] address = REG_CNT_BAD_HEADER; address <= REG_CNT_WRITE_REFUSED; address += 4) begin
        reg_write_word(address, 32'hffff_ffff);
        expect_counter(address, 0, "counter after a write");
      end

      // a marker that comes after its step timed out counts for nothing
      reg_write_word(REG_ERRORS, 32'h1ff);
      reg_write_word(REG_TIMEOUT, 32'd400);
      predict_step(1);
      skip = '0;
      skip[late_source] = 1'b1;
      send_markers(1, skip);
      pulse_step_start();
      wait_step_done(4000, "drain timeout");
      reg_expect(REG_ERRORS, (32'h1 << ERR_TIMEOUT) | (32'h1 << ERR_RANGE), 32'hffff_ffff, "ERRORS after the timeout");
      close_step(0, "drain timeout");
      reg_write_word(REG_TIMEOUT, 32'd0);
      send_marker(late_source, 1);
      wait_links_idle(2000, "late marker");
      wait_cycles(10);
      expect_counter(REG_CNT_WRONG_STEP, 1, "CNT_WRONG_STEP after the late marker");
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff, "MARKERS after the late marker");

      predict_step(2);
      send_markers(2, skip);
      pulse_step_start();
      wait_channels_open(3000);
      wait_cycles(600);
      if (step_done) fail("the step ended without the marker of one neighbor");
      reg_expect(REG_MARKERS, {6'b0, ~skip}, 32'hffff_ffff, "MARKERS without the late neighbor");
      send_marker(late_source, 2);
      wait_step_done(2000, "step after the late marker");
      close_step(0, "step after the late marker");
      check_credits_settled("after the late marker");
    endtask

    // ---------------------------------------------------------------------------------------
    // drops beyond the buffer depth, and tx only against credits

    task automatic test_credits();
      flit_t flit;
      int source;
      logic [31:0] value;
      int waited;

      cycle_limit = 60000;
      bring_up();

      // dropped flits free their buffers while idle, good atoms are held
      source = port_sources[3][0];
      for (int i = 0; i < 7; i++) begin
        flit = neighbor_flit(KIND_ATOM, source, stayer(), 0);
        flit[63] = ~flit[63];
        send_flit(3, flit);
      end
      for (int i = 0; i < RX_CREDITS; i++) send_atom(source, stayer(), 0);
      wait_cycles(100);
      if (rx_flit_count[3] != 7 + RX_CREDITS) fail($sformatf("rx3: %0d flits taken while idle, expected %0d", rx_flit_count[3], 7 + RX_CREDITS));
      if (rx_credit_count[3] < 7 + RX_CREDITS) fail($sformatf("rx3: %0d credits while idle, expected at least %0d", rx_credit_count[3], 7 + RX_CREDITS));
      expect_counter(REG_CNT_BAD_HEADER, 7, "CNT_BAD_HEADER while idle");

      // more dropped flits on port 2 than it has buffers, then good atoms
      predict_step(0);
      pulse_step_start();
      wait_channels_open(3000);
      source = port_sources[2][1];
      for (int i = 0; i < 12; i++) begin
        flit = neighbor_flit(KIND_ATOM, source, stayer(), 0);
        flit[63] = ~flit[63];
        send_flit(2, flit);
      end
      for (int i = 0; i < 8; i++) send_flit(2, neighbor_flit(KIND_ATOM, source, stayer(), 1));
      for (int i = 0; i < 10; i++) send_atom(source, stayer(), 0);
      send_markers(0, '0);
      wait_step_done(4000, "credits, drops");
      close_step(0, "credits, drops");
      expect_counter(REG_CNT_BAD_HEADER, 19, "CNT_BAD_HEADER");
      expect_counter(REG_CNT_WRONG_STEP, 8, "CNT_WRONG_STEP");
      check_credits_settled("credits, drops");

      // departures against a router that holds its credits back
      for (int slot = 0; slot < 20; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          write_slot(k, 100 + slot, leaver(1, int'($urandom_range(2)) - 1, int'($urandom_range(2)) - 1));
        end
      end
      for (int slot = 0; slot < 8; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) write_slot(k, 140 + slot, leaver(0, -1, 1));
      end
      wait_requests_taken();
      predict_step(1);
      send_markers(1, '0);
      tx_blocked[0] = 1;
      tx_delay[3] = 25;
      pulse_step_start();
      waited = 0;
      while ((tx_held[0] != 0 || tx_withheld[0] < ROUTER_DEPTH) && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      wait_cycles(200);
      reg_read_word(REG_TX_CREDITS, value);
      if (value[4:0] != 5'd0) fail($sformatf("TX_CREDITS 0 reads %0d with no credit given back", value[4:0]));
      if (step_done) fail("step done with departures waiting for credits");
      tx_blocked[0] = 0;
      wait_step_done(6000, "credits, departures");
      close_step(0, "credits, departures");
      tx_delay[3] = ROUTER_TURNAROUND;
      check_credits_settled("credits, departures");

      // Slice 0 alone fills the blocked +x port, 8 leavers sent, 66 in the output buffer and
      // queue and the last two in its skid buffer. The markers fall due with those two still
      // there, and they must follow them out.
      for (int slot = 0; slot < 76; slot++) write_slot(0, slot, leaver(1, 0, 0));
      wait_requests_taken();
      predict_step(step_number);
      send_markers(step_number, '0);
      tx_blocked[0] = 1;
      pulse_step_start();
      wait_router_full(0, 4000);
      wait_cycles(300);
      expect_phase(PHASE_DRAIN, "skid entries behind a full queue");
      tx_blocked[0] = 0;
      wait_step_done(6000, "skid entries behind a full queue");
      close_step(0, "skid entries behind a full queue");
      check_credits_settled("skid entries behind a full queue");
    endtask

    // ---------------------------------------------------------------------------------------
    // one direction far beyond its queue, router slow

    task automatic test_backpressure();
      record_t plan [SLICE_COUNT][SLOT_COUNT];
      bit planned [SLICE_COUNT][SLOT_COUNT];
      int scan;
      int baseline;
      int waited;
      int blocked;
      int taken [SLICE_COUNT];

      cycle_limit = 60000;
      bring_up();

      // the scan of an empty box, for comparison
      predict_step(0);
      send_markers(0, '0);
      pulse_step_start();
      wait_channels_open(3000);
      baseline = scan_figure();
      wait_step_done(4000, "empty box");
      close_step(0, "empty box");

      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          planned[k][slot] = (slot < 50) || (slot >= 100 && slot < 105);
          if (slot < 50) plan[k][slot] = leaver(1, int'($urandom_range(2)) - 1, int'($urandom_range(2)) - 1);
          else if (planned[k][slot]) plan[k][slot] = leaver(0, 0, -1);
        end
      end
      write_full_box(plan, planned);
      predict_step(1);
      send_arrivals(150, 1);
      send_markers(1, '0);
      tx_delay[0] = 40;
      pulse_step_start();
      wait_channels_open(3000);
      scan = scan_figure();
      $display("scan of an empty box %0d cycles, with 200 departures to +x backed up %0d cycles (channels closed %0d %0d %0d %0d)",
               baseline, scan, closed_cycles[0], closed_cycles[1], closed_cycles[2], closed_cycles[3]);
      if (scan != baseline) fail($sformatf("scan took %0d cycles with the +x queue backed up, %0d when empty", scan, baseline));
      if (scan > SCAN_LIMIT) fail($sformatf("scan took %0d cycles, more than %0d", scan, SCAN_LIMIT));
      wait_step_done(20000, "backpressure");
      close_step(0, "backpressure");
      check_credits_settled("backpressure");
      tx_delay[0] = ROUTER_TURNAROUND;

      // Every departure queue full, four in one step and two in each of the next two. Each slice
      // sends 100 leavers to one port against 8 router credits and 64 queue entries, the rest
      // pending. A slice sends one direction only, so no queue waits behind another full one.
      // The last round takes its leavers from slots 100 to 199, so that the retries run through
      // the upper groups of the pending vector too.
      for (int round = 0; round < 3; round++) begin
        int first;
        first = (round == 2) ? 100 : 0;
        for (int k = 0; k < SLICE_COUNT; k++) begin
          int port;
          port = (round == 0) ? k : 4 + k % 2;
          for (int slot = 0; slot < SLOT_COUNT; slot++) begin
            planned[k][slot] = slot >= first && slot < first + 100;
            case (port)
              0: plan[k][slot] = leaver(1, int'($urandom_range(2)) - 1, int'($urandom_range(2)) - 1);
              1: plan[k][slot] = leaver(-1, int'($urandom_range(2)) - 1, int'($urandom_range(2)) - 1);
              2: plan[k][slot] = leaver(0, 1, int'($urandom_range(2)) - 1);
              3: plan[k][slot] = leaver(0, -1, int'($urandom_range(2)) - 1);
              4: plan[k][slot] = leaver(0, 0, 1);
              default: plan[k][slot] = leaver(0, 0, -1);
            endcase
          end
        end
        write_full_box(plan, planned);
        predict_step(step_number);
        send_markers(step_number, '0);
        for (int n = 0; n < PORT_COUNT; n++) tx_blocked[n] = 1;
        pulse_step_start();
        wait_channels_open(3000);
        scan = scan_figure();
        if (scan != baseline) fail($sformatf("scan took %0d cycles with every port blocked, %0d when empty", scan, baseline));
        waited = 0;
        do begin
          @(posedge clk_core);
          waited++;
          blocked = 0;
          for (int n = 0; n < PORT_COUNT; n++) blocked += int'(tx_held[n] == 0 && tx_withheld[n] == ROUTER_DEPTH);
        end while (blocked < ((round == 0) ? 4 : 2) && waited < 4000);
        wait_cycles(1000);
        reg_expect(REG_DEPARTED, 32'(((round == 0) ? 4 : 2) * ROUTER_DEPTH), 32'hffff_ffff, "DEPARTED with every port blocked");

        // a leaver reads back from its slot until the exchange takes it
        read_box();
        for (int k = 0; k < SLICE_COUNT; k++) begin
          taken[k] = 0;
          for (int slot = first; slot < first + 100; slot++) taken[k] += int'(!box_used[k][slot]);
        end
        $display("round %0d: leavers taken by the exchange from slices 0 to 3: %0d %0d %0d %0d", round, taken[0],
                 taken[1], taken[2], taken[3]);
        for (int k = 0; k < SLICE_COUNT; k++) begin
          int sum;
          sum = (round == 0) ? taken[k] : taken[k] + taken[(k + 2) % SLICE_COUNT];
          if (sum < ROUTER_DEPTH + QUEUE_DEPTH) fail($sformatf("round %0d: only %0d leavers of slice %0d's port taken, its queue never filled", round, sum, k));
        end
        expect_phase(PHASE_DRAIN, "with every port blocked");
        for (int n = 0; n < PORT_COUNT; n++) tx_blocked[n] = 0;
        wait_step_done(20000, "every queue full");
        close_step(0, "every queue full");
      end
      check_no_atom_sent_twice();
      check_credits_settled("every queue full");
    endtask

    // every atom that the transmit ports sent in this run, counted by identity, left once
    task automatic check_no_atom_sent_twice();
      foreach (departed_identity[id]) begin
        if (departed_identity[id] > 1) fail($sformatf("atom id %0d departed %0d times", id, departed_identity[id]));
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // core resets between steps whose departures backed up

    // Leavers to +x behind a slow router fill each slice's departure buffer, so the buffer
    // takes entries from behind its head and its positions move round. A core reset between
    // steps must leave every buffer empty and in order: the next step, with the same kind of
    // back-up, is checked against the model at the transmit ports and in the box. The leaver
    // count changes from step to step, and there are three steps with a core reset before
    // each of the last two, so that the resets do not all find the buffers at their start.
    task automatic test_reset_departures();
      record_t plan [SLICE_COUNT][SLOT_COUNT];
      bit planned [SLICE_COUNT][SLOT_COUNT];
      string when;

      cycle_limit = 60000;
      departed_identity.delete();
      bring_up();
      for (int round = 0; round < 3; round++) begin
        when = $sformatf("backed-up step %0d of 3", round + 1);
        if (round > 0) begin
          // the unit idle after a step, the core reset alone, which also clears NODE and HALO
          wait_cycles(10);
          #(period_ns * 0.3);
          -> core_reset_assert;
          #(period_ns * 0.2);
          check_core_outputs_low($sformatf("just after the core reset before %s", when));
          after_core_reset();
          wait_cycles(6);
          #(period_ns * 0.55);
          -> core_reset_release;
          wait_links_up($sformatf("after the core reset before %s", when));
          expect_phase(PHASE_IDLE, $sformatf("after the core reset before %s", when));
          configure(3'd3, 3'd5, 3'd6, 1 << 20);
        end
        for (int k = 0; k < SLICE_COUNT; k++) begin
          for (int slot = 0; slot < SLOT_COUNT; slot++) begin
            planned[k][slot] = slot < 40 + 7 * round + k;
            if (planned[k][slot]) plan[k][slot] = leaver(1, int'($urandom_range(2)) - 1, int'($urandom_range(2)) - 1);
          end
        end
        write_full_box(plan, planned);
        predict_step(step_number);
        send_markers(step_number, '0);
        tx_delay[0] = 40;
        pulse_step_start();
        wait_step_done(20000, when);
        close_step(0, when);
        check_credits_settled(when);
        tx_delay[0] = ROUTER_TURNAROUND;
      end
      check_no_atom_sent_twice();
    endtask

    // ---------------------------------------------------------------------------------------
    // two free slots in every group of 16, one in each half, filled by arrivals

    // Slice k leaves slots 2k + j and 8 + 2k + (g + j) % 2 of group g free, with j = g / 8.
    // Across the four slices every pair, quad and octet of a group holds one of the last two
    // free slots, so the allocator has to see each of them to fill the box.
    task automatic two_free_per_group();
      int free_slots;
      free_slots = 0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          int g;
          int b;
          int j;
          g = slot / 16;
          b = slot % 16;
          j = g / 8;
          if (b == 2 * k + j || b == 8 + 2 * k + (g + j) % 2) free_slots++;
          else write_slot(k, slot, stayer());
        end
      end
      wait_requests_taken();
      predict_step(step_number);
      send_arrivals(free_slots, step_number);
      send_markers(step_number, '0);
      pulse_step_start();
      wait_step_done(4000, "two free slots per group");
      close_step(0, "two free slots per group");
      expect_counter(REG_CNT_OVERFLOW, 0, "CNT_OVERFLOW with two free slots per group");
      if (box_count() != SLICE_COUNT * SLOT_COUNT) fail($sformatf("box holds %0d atoms after filling two free slots per group", box_count()));
    endtask

    // ---------------------------------------------------------------------------------------
    // slot 255 as the only free slots, last atom and last marker back to back

    task automatic test_ordering();
      record_t plan [SLICE_COUNT][SLOT_COUNT];
      bit planned [SLICE_COUNT][SLOT_COUNT];
      int source;
      logic [25:0] skip;
      record_t last;

      cycle_limit = 60000;
      bring_up();
      two_free_per_group();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) planned[k][slot] = 0;
      end
      plan[0][255] = leaver(1, 0, 0);
      plan[1][255] = leaver(0, -1, 0);
      plan[2][255] = leaver(0, 0, 1);
      plan[3][255] = leaver(-1, 1, -1);
      for (int k = 0; k < SLICE_COUNT; k++) planned[k][255] = 1;
      write_full_box(plan, planned);
      predict_step(step_number);
      send_arrivals(4, step_number);
      send_markers(step_number, '0);
      wait_cycles(20);
      pulse_step_start();
      wait_step_done(4000, "full box, slot 255");
      close_step(0, "full box, slot 255");
      expect_counter(REG_CNT_OVERFLOW, 0, "CNT_OVERFLOW with the slot 255 departures");
      if (box_count() != SLICE_COUNT * SLOT_COUNT) fail($sformatf("box holds %0d atoms after the slot 255 step", box_count()));

      // last atom to cell 0, the last marker one cycle behind it on the same port
      for (int k = 0; k < SLICE_COUNT; k++) begin
        write_slot(k, 17, leaver(0, 1, 0));
        write_slot(k, 33, leaver(-1, 0, 0));
      end
      wait_requests_taken();
      predict_step(step_number);
      source = port_sources[2][0];
      skip = '0;
      skip[source] = 1'b1;
      send_markers(step_number, skip);
      pulse_step_start();
      wait_channels_open(3000);
      wait_links_idle(2000, "before the last atom");
      wait_cycles(40);
      last = atom_at(int'($urandom_range(BOX / 4 - 1)), int'($urandom_range(BOX / 4 - 1)),
                     int'($urandom_range(BOX / 4 - 1)));
      send_atom(source, last, step_number);
      send_marker(source, step_number);
      wait_step_done(2000, "last atom and marker back to back");
      close_step(0, "last atom and marker back to back");
      check_credits_settled("ordering");
    endtask

    // ---------------------------------------------------------------------------------------
    // more arrivals than the box can hold after every departure

    task automatic test_overflow();
      record_t plan [SLICE_COUNT][SLOT_COUNT];
      bit planned [SLICE_COUNT][SLOT_COUNT];

      cycle_limit = 60000;
      bring_up();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          planned[k][slot] = (slot >= 10 && slot < 15) || (slot >= 200 && slot < 205);
          if (slot >= 10 && slot < 15) plan[k][slot] = leaver(1, 0, 0);
          else if (planned[k][slot]) plan[k][slot] = leaver(0, int'($urandom_range(1)) * 2 - 1, 1);
        end
      end
      write_full_box(plan, planned);
      predict_step(0);
      send_arrivals(60, 0);
      send_markers(0, '0);
      tx_delay[0] = 60;
      pulse_step_start();
      wait_step_done(20000, "overflow");
      close_step(20, "overflow");
      expect_counter(REG_CNT_OVERFLOW, 20, "CNT_OVERFLOW");
      reg_expect(REG_ERRORS, 32'h1 << ERR_OVERFLOW, 32'hffff_ffff, "ERRORS after overflow");
      if (box_count() != SLICE_COUNT * SLOT_COUNT) fail($sformatf("box holds %0d atoms after overflow", box_count()));
      tx_delay[0] = ROUTER_TURNAROUND;
      check_credits_settled("overflow");

      // A full box whose last leavers wait in the slices' departure buffers behind a blocked +x
      // port. The exchange holds 82 of the 88 leavers (8 sent, 66 in its output buffer and
      // queue, 8 in its skid buffers), so no overflow may be declared until the port opens.
      reg_write_word(REG_CNT_OVERFLOW, 32'h0);
      reg_write_word(REG_ERRORS, 32'h1ff);
      for (int slot = 0; slot < 22; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) write_slot(k, 30 + slot, leaver(1, 0, 0));
      end
      wait_requests_taken();
      predict_step(step_number);
      send_arrivals(SLICE_COUNT * 22 + 4, step_number);
      send_markers(step_number, '0);
      tx_blocked[0] = 1;
      pulse_step_start();
      wait_channels_open(3000);
      wait_router_full(0, 4000);
      wait_cycles(400);
      expect_phase(PHASE_DRAIN, "with leavers held behind a blocked port");
      expect_counter(REG_CNT_OVERFLOW, 0, "CNT_OVERFLOW with leavers held behind a blocked port");
      tx_blocked[0] = 0;
      wait_step_done(20000, "leavers held behind a blocked port");
      close_step(4, "leavers held behind a blocked port");
      expect_counter(REG_CNT_OVERFLOW, 4, "CNT_OVERFLOW after the blocked port opened");
      check_credits_settled("leavers held behind a blocked port");
    endtask

    // ---------------------------------------------------------------------------------------
    // drain timeout with +x blocked, then a step that must duplicate nothing

    // Slot reads of the stayers in slots first to last (from 128 in slices 2 and 3) are kept
    // queued on every channel until done, through the drain and the settle after the timeout,
    // and each response is checked with its mask word.
    task automatic read_stayers_until_done(int first, int last);
      int next [SLICE_COUNT];
      int waited;
      int shown;

      clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) next[k] = first;
      waited = 0;
      while (!step_done && waited < 8000) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          if (chan_queue[k].size() < 2) begin
            request(k, OP_READ, ((k < 2) ? 0 : 128) + next[k], '0);
            next[k] = (next[k] == last) ? first : next[k] + 1;
          end
        end
        @(posedge clk_core);
        waited++;
      end
      wait_requests_taken();

      shown = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, chan_done[k].size() + chan_wait[k].size(), "the stayer reads");
        foreach (chan_done[k][i]) begin
          response_t entry;
          entry = chan_done[k][i];
          if (entry.data != box_record[k][entry.address]) begin
            if (shown++ < 8) fail($sformatf("slice %0d slot %0d read at cycle %0d returned %h, expected %h", k,
                                            entry.address, entry.answered, entry.data, box_record[k][entry.address]));
            else fail("");
          end else begin
            check_word(k, entry.address, entry.data, entry.mask);
          end
        end
      end
      $display("stayer reads through the drain and settle: %0d %0d %0d %0d", chan_done[0].size(), chan_done[1].size(),
               chan_done[2].size(), chan_done[3].size());
      clear_responses();
    endtask

    task automatic test_timeout();
      int kept;
      int stay [record_t];
      int arrive [record_t];
      int queued;
      int sent;
      bit absent [int];
      int next_departure;

      cycle_limit = 80000;
      bring_up();
      reg_write_word(REG_TIMEOUT, 32'd1500);

      // slices 2 and 3 hold their atoms in the upper half of their slots
      for (int slot = 0; slot < 75; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          int base;
          base = (k < 2) ? 0 : 128;
          if (slot < 38) write_slot(k, base + slot, leaver(1, int'($urandom_range(2)) - 1, 0));
          else if (slot < 41) write_slot(k, base + slot, leaver(0, 1, -1));
          else write_slot(k, base + slot, stayer());
        end
      end
      wait_requests_taken();
      predict_step(0);
      send_arrivals(20, 0);
      send_markers(0, '0);
      tx_blocked[0] = 1;
      pulse_step_start();
      wait_channels_open(3000);
      read_stayers_until_done(41, 74);
      wait_step_done(8000, "drain timeout");
      reg_expect(REG_ERRORS, 32'h1 << ERR_TIMEOUT, 32'hffff_ffff, "ERRORS after the drain timeout");
      reg_expect(REG_STATUS, 32'h0000_001e, 32'hffff_ffff, "STATUS after the drain timeout");
      wait_tx_quiet();
      verify_departures(0, "drain timeout");

      // kept leavers stay whole in their slots, the rest are queued in the unit
      read_box();
      stay = expect_stay;
      arrive = expect_arrive;
      kept = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          fate_t fate;
          record_t record;
          if (!box_used[k][slot]) continue;
          record = box_record[k][slot];
          fate = classify(record, halo, node_x, node_y, node_z, 0);
          if (stay.exists(record)) begin
            if (--stay[record] == 0) stay.delete(record);
          end else if (arrive.exists(record)) begin
            if (--arrive[record] == 0) arrive.delete(record);
          end else if (fate.leaves && expect_tx[fate.port].exists(fate.flit)) begin
            expect_tx[fate.port].delete(fate.flit);
            kept++;
          end else begin
            fail($sformatf("after the timeout, slice %0d slot %0d holds an atom not expected: id %0d", k, slot, identity(record)));
          end
        end
      end
      if (stay.num() != 0) fail($sformatf("after the timeout, %0d kept atoms missing", stay.num()));
      if (arrive.num() != 0) fail($sformatf("after the timeout, %0d arrivals missing", arrive.num()));
      queued = 0;
      for (int n = 0; n < PORT_COUNT; n++) begin
        flit_t markers [$];
        foreach (expect_tx[n][flit]) begin
          if (flit[1:0] == KIND_MARKER) begin
            markers.push_back(flit);
          end else begin
            queued++;
            absent[identity(flit[255:64])] = 1;
          end
        end
        foreach (markers[i]) expect_tx[n].delete(markers[i]);
      end
      sent = 0;
      foreach (tx_log[i]) sent += int'(tx_log[i].flit[1:0] == KIND_ATOM);
      $display("drain timeout: %0d leavers sent, %0d kept in their slots, %0d queued in the unit", sent, kept, queued);
      next_departure = tx_log.size();
      if (kept == 0) fail("drain timeout left no leaver in its slot");
      check_lists("drain timeout");
      expect_stay.delete();
      expect_arrive.delete();

      // next step with credits back
      reg_write_word(REG_TIMEOUT, 32'd0);
      reg_write_word(REG_ERRORS, 32'h1ff);
      tx_blocked[0] = 0;
      predict_step(1);
      send_markers(1, '0);
      pulse_step_start();
      wait_step_done(8000, "step after the timeout");
      close_step(0, "step after the timeout");

      // an atom that was not in its slot after the timeout had been queued, so it keeps the old step
      for (int i = next_departure; i < tx_log.size(); i++) begin
        header_t header;
        header = tx_log[i].flit[63:0];
        if (header[1:0] == KIND_ATOM && header[38:23] != 16'd0 && absent.exists(identity(tx_log[i].flit[255:64]))) begin
          fail($sformatf("atom id %0d was missing from its slot and lists after the timeout, then sent at cycle %0d with the next step's header",
                         identity(tx_log[i].flit[255:64]), tx_log[i].seen_at));
        end
      end
      check_no_atom_sent_twice();
      check_credits_settled("after the timeout");
    endtask

    // ---------------------------------------------------------------------------------------
    // slot reads whose responses the engine holds back, then takes in a ragged pattern

    task automatic reads_with_held_responses();
      localparam int READS = 48;
      int held [SLICE_COUNT];
      int waited;
      bit pending;

      clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        rsp_hold[k] = 1;
        for (int i = 0; i < READS; i++) request(k, OP_READ, (5 * i + 3 * k) % 64, '0);
      end
      wait_cycles(40);
      for (int k = 0; k < SLICE_COUNT; k++) begin
        held[k] = chan_wait[k].size();
        if (sc_req_ready[k]) fail($sformatf("channel %0d: still takes reads 40 cycles into held responses", k));
        if (held[k] == 0) fail($sformatf("channel %0d: no read taken while responses are held", k));
      end
      $display("reads taken before ready fell with the responses held: %0d %0d %0d %0d", held[0], held[1], held[2], held[3]);

      // The reads that fill the channel with its responses held are its whole room, so after
      // one response is taken it may take one read more and no others.
      for (int k = 0; k < SLICE_COUNT; k++) rsp_hold[k] = 0;
      @(posedge clk_core);
      for (int k = 0; k < SLICE_COUNT; k++) rsp_hold[k] = 1;
      repeat (30) begin
        @(posedge clk_core);
        for (int k = 0; k < SLICE_COUNT; k++) begin
          if (chan_wait[k].size() > held[k]) fail($sformatf("channel %0d: %0d reads unanswered with the responses held, room for %0d", k, chan_wait[k].size(), held[k]));
        end
      end

      // responses taken in a ragged pattern
      waited = 0;
      do begin
        for (int k = 0; k < SLICE_COUNT; k++) rsp_hold[k] = ($urandom_range(2) == 0);
        @(posedge clk_core);
        waited++;
        pending = 0;
        for (int k = 0; k < SLICE_COUNT; k++) begin
          if (chan_wait[k].size() > held[k]) fail($sformatf("channel %0d: %0d reads unanswered, room for %0d", k, chan_wait[k].size(), held[k]));
          pending |= chan_done[k].size() < READS;
        end
      end while (pending && waited < 3000);
      for (int k = 0; k < SLICE_COUNT; k++) rsp_hold[k] = 0;

      for (int k = 0; k < SLICE_COUNT; k++) begin
        wait_responses(k, READS, "reads with held responses");
        foreach (chan_done[k][i]) begin
          response_t entry;
          logic [191:0] expected;
          entry = chan_done[k][i];
          expected = box_used[k][entry.address] ? box_record[k][entry.address] : '0;
          if (entry.data != expected) begin
            fail($sformatf("channel %0d: held response %0d for slot %0d returned %h, expected %h", k, i,
                           entry.address, entry.data, expected));
          end else if (entry.data != 0) begin
            check_word(k, entry.address, entry.data, entry.mask);
          end
        end
        if (chan_done[k].size() != READS) fail($sformatf("channel %0d: %0d responses to %0d reads", k, chan_done[k].size(), READS));
      end
      clear_responses();
    endtask

    // ---------------------------------------------------------------------------------------
    // step_start in a burst, reset with a request, next-step atoms while idle

    task automatic test_channel();
      record_t records [SLICE_COUNT][64];
      int refused;
      int waited;
      record_t written;
      logic [25:0] port4;

      cycle_limit = 60000;
      bring_up();

      // burst of writes and reads with step_start in the middle
      for (int k = 0; k < SLICE_COUNT; k++) begin
        chan_writes[k].delete();
        for (int slot = 0; slot < 64; slot++) begin
          if (slot % 5 == 0) begin
            int dx;
            int dy;
            int dz;
            neighbor_offset(int'($urandom_range(NEIGHBOR_COUNT - 1)), dx, dy, dz);
            records[k][slot] = leaver(dx, dy, dz);
          end else begin
            records[k][slot] = stayer();
          end
          request(k, OP_WRITE, slot, records[k][slot]);
          request(k, OP_READ, slot, '0);
        end
      end
      clear_responses();
      wait_cycles(30);
      pulse_step_start();
      wait_channels_open(3000);
      for (int k = 0; k < SLICE_COUNT; k++) begin
        int taken;
        taken = 0;
        foreach (chan_writes[k][i]) if (chan_writes[k][i].accepted > start_edge) taken++;
        $display("channel %0d closed %0d cycles after step_start, %0d writes taken after it", k, ready_drop[k], taken);
        if (ready_drop[k] < 0 || ready_drop[k] > 16) fail($sformatf("channel %0d still open %0d cycles after step_start in a burst", k, ready_drop[k]));
      end

      // the box at the snapshot: writes taken before the channels closed
      for (int k = 0; k < SLICE_COUNT; k++) begin
        foreach (chan_writes[k][i]) begin
          if (chan_writes[k][i].accepted < reopen_edge) begin
            box_record[k][chan_writes[k][i].address] = chan_writes[k][i].data;
            box_used[k][chan_writes[k][i].address] = 1;
          end
        end
      end
      predict_step(0);
      send_markers(0, '0);
      wait_requests_taken();
      refused = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        foreach (chan_writes[k][i]) if (chan_writes[k][i].accepted >= reopen_edge) refused++;
      end
      wait_step_done(4000, "step started in a burst");
      for (int k = 0; k < SLICE_COUNT; k++) begin
        foreach (chan_done[k][i]) begin
          if (chan_done[k][i].accepted < reopen_edge && chan_done[k][i].data != records[k][chan_done[k][i].address]) begin
            fail($sformatf("channel %0d: read of slot %0d before the close returned %h", k, chan_done[k][i].address,
                           chan_done[k][i].data));
          end
        end
        if (chan_done[k].size() != 64) fail($sformatf("channel %0d: %0d responses to 64 reads", k, chan_done[k].size()));
      end
      close_step(0, "step started in a burst");
      reads_with_held_responses();
      expect_counter(REG_CNT_WRITE_REFUSED, refused, "CNT_WRITE_REFUSED after the burst");

      // a core reset in the cycle of a channel request
      written = stayer();
      clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) chan_writes[k].delete();
      request(1, OP_WRITE, 9, written);
      request(2, OP_READ, 4, '0);
      @(posedge clk_core);
      #(period_ns * 0.3);
      if (!(sc_req_valid[1] && sc_req_valid[2] && sc_req_ready[1] && sc_req_ready[2])) begin
        fail("requests not presented to open channels before the reset");
      end
      -> core_reset_assert;
      after_core_reset();
      @(posedge clk_core);
      if (chan_writes[1].size() != 0 || chan_wait[2].size() != 0) fail("channel request taken in the cycle the core reset asserted");
      wait_cycles(10);
      #(period_ns * 0.45);
      -> core_reset_release;
      box_record[1][9] = written;
      box_used[1][9] = 1;
      wait_links_up("after the reset with a channel request");
      wait_responses(2, 1, "the read held through the reset");
      if (chan_done[2].size() > 0 && chan_done[2][0].data != 0) fail("read held through the reset found an atom in a freed box");
      wait_cycles(20);
      if (chan_done[2].size() != 1) fail($sformatf("%0d responses to one read held through the reset", chan_done[2].size()));
      clear_responses();
      request(1, OP_READ, 9, '0);
      wait_responses(1, 1, "the write held through the reset");
      if (chan_done[1].size() > 0 && chan_done[1][0].data != written) fail("write held through the reset not performed");

      // next-step atoms and markers while idle are held
      configure(3'd0, 3'd7, 3'd1, 1 << 19);
      port4 = '0;
      for (int i = 0; i < 10; i++) send_atom(port_sources[4][i % port_sources[4].size()], stayer(), 0);
      foreach (port_sources[4][i]) port4[port_sources[4][i]] = 1'b1;
      send_markers(0, '0);
      wait_cycles(100);
      expect_phase(PHASE_IDLE, "with next-step traffic waiting");
      reg_expect(REG_MARKERS, {6'b0, ~port4}, 32'hffff_ffff, "MARKERS received while idle");
      expect_counter(REG_CNT_WRONG_STEP, 0, "CNT_WRONG_STEP while idle");
      expect_counter(REG_CNT_OVERFLOW, 0, "CNT_OVERFLOW while idle");
      predict_step(0);
      pulse_step_start();
      wait_step_done(4000, "step after idle arrivals");
      close_step(0, "step after idle arrivals");
      check_credits_settled("channel");
    endtask

    // ---------------------------------------------------------------------------------------
    // cases from the protocol models

    // departures checked, then the box read back with arrivals still allowed to come
    task automatic read_box_holding(input string when, output int waiting);
      int stay [record_t];
      int shown;
      wait_tx_quiet();
      verify_departures(1, when);
      read_box();
      stay = expect_stay;
      match_box(stay, expect_arrive, when, shown);
      if (stay.num() != 0) fail($sformatf("%s: %0d kept atoms missing from the box", when, stay.num()));
      waiting = 0;
      foreach (expect_arrive[record]) waiting += expect_arrive[record];
      check_lists(when);
      expect_stay.delete();
    endtask

    // a box that sends nothing gets all 26 markers during its own scan
    task automatic markers_during_scan();
      for (int slot = 0; slot < 48; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) write_slot(k, slot, stayer());
      end
      wait_requests_taken();
      predict_step(step_number);
      pulse_step_start();
      wait_cycles(12);
      send_markers(step_number, '0);
      wait_channels_open(3000);
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (rx_queue[n].size() != 0) fail($sformatf("rx%0d: %0d markers not delivered during the scan", n, rx_queue[n].size()));
      end
      if (last_marker_edge >= reopen_edge) fail("last marker delivered after the channels reopened, not during the scan");
      wait_step_done(1500, "markers during the scan");
      close_step(0, "markers during the scan");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after markers during the scan");
    endtask

    // an atom and markers held by the router over two timed-out steps, then let through in drain
    task automatic stale_atom();
      int source;
      int first;
      logic [25:0] skip;

      source = neighbor_index(1, 0, 0);
      first = step_number;
      skip = '0;
      skip[source] = 1'b1;
      reg_write_word(REG_TIMEOUT, 32'd300);
      rx_hold[0] = 1;
      send_flit(0, neighbor_flit(KIND_ATOM, source, stayer(), first));
      send_marker(source, first);
      for (int i = 0; i < 2; i++) begin
        reg_write_word(REG_ERRORS, 32'h1ff);
        if (i == 1) send_marker(source, step_number);
        predict_step(step_number);
        send_markers(step_number, skip);
        pulse_step_start();
        wait_step_done(3000, "step with the +x neighbor held");
        reg_expect(REG_ERRORS, 32'h1 << ERR_TIMEOUT, 32'hffff_ffff, "ERRORS with the +x neighbor held");
        close_step(0, "step with the +x neighbor held");
      end

      // the step after, same parity as the held atom
      reg_write_word(REG_TIMEOUT, 32'd0);
      reg_write_word(REG_ERRORS, 32'h1ff);
      reg_write_word(REG_CNT_WRONG_STEP, 32'h0);
      predict_step(step_number);
      send_markers(step_number, skip);
      pulse_step_start();
      wait_channels_open(3000);
      wait_cycles(20);
      send_flit(0, neighbor_flit(KIND_ATOM, source, stayer(), step_number ^ 32'h8000));
      send_flit(0, neighbor_flit(KIND_MARKER, source, '0, step_number ^ 32'h8000));
      send_marker(source, step_number);
      rx_hold[0] = 0;
      wait_step_done(3000, "step that meets the atom two steps old");
      close_step(0, "step that meets the atom two steps old");
      expect_counter(REG_CNT_WRONG_STEP, 5, "CNT_WRONG_STEP: atom two steps old, its two markers, step bit 15 atom and marker");
      reg_expect(REG_ERRORS, 32'h1 << ERR_WRONG_STEP, 32'hffff_ffff, "ERRORS after the atom two steps old");
    endtask

    // bursts of arrivals across the end of a drain cut by the timeout
    task automatic arrivals_across_timeout();
      localparam int TIMEOUT_CYCLES = 300;
      int offsets [4];
      int late_source;
      logic [25:0] skip;
      int split;
      int waiting;

      offsets = '{-18, -13, -8, -3};
      late_source = neighbor_index(0, 1, 0);
      skip = '0;
      skip[late_source] = 1'b1;
      split = 0;
      reg_write_word(REG_TIMEOUT, 32'(TIMEOUT_CYCLES));
      for (int i = 0; i < 5; i++) begin
        string when;
        int unsigned target;
        when = $sformatf("arrivals across the timeout, step %0d", i);
        reg_write_word(REG_ERRORS, 32'h1ff);
        predict_step(step_number);
        send_markers(step_number, skip);
        pulse_step_start();
        wait_channels_open(3000);
        if (i < 4) begin
          target = reopen_edge + TIMEOUT_CYCLES + offsets[i];
          while (cycle < target) @(posedge clk_core);
          send_arrivals(5 * PORT_COUNT, step_number);
        end
        wait_step_done(3000, when);
        reg_expect(REG_ERRORS, 32'h1 << ERR_TIMEOUT, 32'hffff_ffff, $sformatf("ERRORS after %s", when));
        read_box_holding(when, waiting);
        $display("%s: %0d arrivals held over", when, waiting);
        if (i < 4 && waiting > 0 && waiting < 5 * PORT_COUNT) split++;
        if (i == 4 && waiting != 0) fail($sformatf("%s: %0d arrivals still missing a step after their burst", when, waiting));
      end
      if (split == 0) fail("no burst of arrivals straddled the end of a drain");

      // and a normal step after them
      reg_write_word(REG_TIMEOUT, 32'd0);
      reg_write_word(REG_ERRORS, 32'h1ff);
      predict_step(step_number);
      send_markers(step_number, '0);
      pulse_step_start();
      wait_step_done(3000, "normal step after the timeouts");
      close_step(0, "normal step after the timeouts");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after the normal step");
      expect_counter(REG_CNT_OVERFLOW, 0, "CNT_OVERFLOW after the bursts");
      check_credits_settled("after the bursts");
    endtask

    task automatic test_model_cases();
      cycle_limit = 100000;
      bring_up();
      markers_during_scan();
      stale_atom();
      arrivals_across_timeout();
    endtask

    // ---------------------------------------------------------------------------------------
    // resets with fewer than two clock edges inside, or none

    // all transfer outputs and reg_ack, while no clock edge has come since the release
    task automatic outputs_low_without_clocks(input string when);
      check_core_outputs_low(when);
      if (reg_ack) fail($sformatf("%s: reg_ack high", when));
    endtask

    // both resets pulsed and released before the clocks start
    // The pins start low, so they are raised first to give the synchronizers a falling edge.
    task automatic resets_before_clocks();
      clocks_held = 1'b1;
      reset_seen = 1'b1;
      #(0.1);
      -> core_reset_release;
      -> reg_reset_release;
      #(0.2);
      -> core_reset_assert;
      -> reg_reset_assert;
      #(2.0);
      release_case = "both resets released before the clocks start";
      -> core_reset_release;
      #(0.4);
      -> reg_reset_release;
      #(0.3);
      outputs_low_without_clocks("both resets released, no clock edge yet");
      #(1.2);
      clocks_held = 1'b0;
      expect_ack_low(4, "in the first register cycles after both resets were released before the clocks started");
    endtask

    // a drain with departures, arrivals and returning credits
    task automatic start_drain_traffic();
      configure(3'd3, 3'd5, 3'd6, 1 << 20);
      write_some(64, 4);
      send_arrivals(60, 0);
      tx_delay[0] = 40;
      pulse_step_start();
      wait_channels_open(3000);
      send_arrivals(120, 0);
    endtask

    // 0.3 of a cycle after an edge at which a flit went out and either one came in or the slot
    // channels were open, with a slot read waiting on each channel
    task automatic wait_traffic(bit with_arrival);
      int waited;
      waited = 0;
      do begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          if (chan_queue[k].size() == 0) request(k, OP_READ, int'($urandom_range(SLOT_COUNT - 1)), '0);
        end
        @(posedge clk_core);
        #(period_ns * 0.3);
        waited++;
      end while (!(tx_valid != 0 && (with_arrival ? rx_valid != 0 : sc_req_ready != 0)) && waited < 3000);
      if (waited >= 3000) begin
        fail($sformatf("no cycle with a departure and %s", with_arrival ? "an arrival" : "open slot channels"));
      end
    endtask

    task automatic core_pulse(real width, input string what);
      release_case = what;
      -> core_reset_assert;
      #(width);
      -> core_reset_release;
    endtask

    // The short reset must have returned the unit to idle. A long one then brings the bench's
    // router and channel models back in step with the unit, whatever the short one left behind.
    task automatic recover(input string when);
      wait_cycles(RELEASE_EDGES + 2);
      expect_phase(PHASE_IDLE, when);
      reg_expect(REG_STEP, 32'h0, 32'hffff_ffff, $sformatf("STEP %s", when));

      tx_delay[0] = ROUTER_TURNAROUND;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        rsp_hold[k] = 0;
        while (chan_queue[k].size() > 1) void'(chan_queue[k].pop_back());
      end
      @(posedge clk_core);
      #(period_ns * 0.4);
      release_case = "a long core reset";
      -> core_reset_assert;
      wait_cycles(10);
      #(period_ns * 0.4);
      -> core_reset_release;
      after_core_reset();
      wait_links_up(when);
      wait_requests_taken();
      wait_cycles(10);
      clear_responses();
      configure(3'd3, 3'd5, 3'd6, 1 << 20);
    endtask

    // the clocks stop in a drain, both resets pulse with no edge inside, then the clocks restart
    task automatic resets_with_clocks_stopped();

      start_drain_traffic();

      // a register read acknowledged and still requested when the clocks stop
      reg_request_until_ack(1'b0, REG_NODE, reg_wdata, 100, "no acknowledge of the register read held into the clock stop");

      wait_traffic(0);
      clocks_held = 1'b1;
      #(3.0);
      -> core_reset_assert;
      -> reg_reset_assert;
      reg_req = 1'b0;
      #(2.0);
      release_case = "both resets pulsed while the clocks were stopped in a drain";
      -> core_reset_release;
      -> reg_reset_release;
      #(0.3);
      outputs_low_without_clocks("both resets released with the clocks still stopped");
      #(1.0);
      clocks_held = 1'b0;
      expect_ack_low(4, "in the first register cycles after the clocks restarted");
      recover("after both resets with the clocks stopped");
    endtask

    // A write whose request the port side has raised when the clocks stop, before the core has
    // seen it. Both resets pulse and release with the clocks stopped, and clk_core then runs 8
    // cycles before clk_reg restarts, so the core is out of reset while the port's request
    // register still holds its value from before the reset.
    task automatic held_request_before_clocks(input logic [15:0] address, input logic [31:0] data, input string what);
      @(posedge clk_reg);
      #(0.1);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = data;
      repeat (2) @(posedge clk_reg);
      #(0.1);
      clocks_held = 1'b1;
      reg_clock_held = 1'b1;
      #(3.0);
      -> core_reset_assert;
      -> reg_reset_assert;
      reg_req = 1'b0;
      #(5.0);
      release_case = $sformatf("both resets released before the clocks restart, with a write of %s requested", what);
      -> core_reset_release;
      -> reg_reset_release;
      #(1.0);
      clocks_held = 1'b0;
      #(8 * period_ns);
      reg_clock_held = 1'b0;
      expect_ack_low(4, $sformatf("after both resets with a write of %s requested when the clocks stopped", what));
      expect_phase(PHASE_IDLE, $sformatf("after both resets with a write of %s requested when the clocks stopped", what));
      reg_expect(REG_NODE, 32'h0, 32'hffff_ffff,
                 $sformatf("NODE after both resets with a write of %s requested when the clocks stopped", what));
      recover($sformatf("after the write of %s held across both resets", what));
    endtask

    // rst_reg_n pulsed with no clk_reg edge inside, after an acknowledged write
    task automatic short_register_resets();
      real widths [3];
      logic [31:0] value;
      int waited;

      widths = '{1.0, 2.0, 3.0};
      for (int i = 0; i < 3; i++) begin
        reg_request_until_ack(1'b1, REG_TIMEOUT, 32'(100 + i), 100, "no acknowledge of the write before the short register reset");
        #(0.8);
        -> reg_reset_assert;
        reg_req = 1'b0;
        #(widths[i]);
        -> reg_reset_release;

        if (i < 2) begin
          expect_ack_low(3, $sformatf("after a %.0f ns register reset with no clk_reg edge inside and reg_req dropped during it", widths[i]));
        end else begin
          // the master starts its next access right after its own reset
          #(0.2);
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = REG_HALO;
          waited = 0;
          do begin
            @(posedge clk_reg);
            waited++;
          end while (!reg_ack && waited < 4000);
          value = reg_rdata;
          reg_req <= 1'b0;
          while (reg_ack && waited < 8000) begin
            @(posedge clk_reg);
            waited++;
          end
          if (value != 32'(halo)) begin
            fail($sformatf("HALO read right after a %.0f ns register reset returned %h, expected %h; the acknowledge of the write before the reset was taken for it",
                           widths[i], value, halo));
          end
        end
        reg_expect(REG_TIMEOUT, 32'(100 + i), 32'hffff_ffff, "TIMEOUT written before a short register reset");
      end
      reg_write_word(REG_TIMEOUT, 32'h0);
    endtask

    task automatic test_reset_short();
      int waited;

      cycle_limit = 40000;
      release_watch = 1'b1;
      resets_before_clocks();
      bring_up();
      short_register_resets();

      // in done, with step_done high and a response held
      send_markers(0, '0);
      pulse_step_start();
      wait_step_done(3000, "step before the short core reset in done");
      rsp_hold[2] = 1;
      request(2, OP_READ, 3, '0);
      waited = 0;
      do begin
        @(posedge clk_core);
        #(period_ns * 0.3);
        waited++;
      end while (!sc_rsp_valid[2] && waited < 100);
      if (!sc_rsp_valid[2] || !step_done) fail("no held response in done before the short core reset");
      core_pulse(0.25 * period_ns, "250 ps core reset between two edges in done");
      recover("after the short core reset in done");

      // in a drain, between two edges and across one
      start_drain_traffic();
      wait_traffic(1);
      core_pulse(0.25 * period_ns, "250 ps core reset between two edges in a drain, 0.3 cycle after a departure and an arrival");
      recover("after a short core reset in a drain");
      start_drain_traffic();
      wait_traffic(0);
      #(0.4 * period_ns);
      core_pulse(0.25 * period_ns, "250 ps core reset between two edges in a drain, 0.7 cycle after a departure with the channels open");
      recover("after a short core reset late in the cycle");
      start_drain_traffic();
      wait_traffic(1);
      #(0.55 * period_ns);
      core_pulse(0.25 * period_ns, "250 ps core reset across exactly one edge in a drain");
      recover("after a core reset across one edge");

      resets_with_clocks_stopped();
      held_request_before_clocks(REG_NODE, 32'h0005_0301, "NODE");
      held_request_before_clocks(REG_CONTROL, 32'h1, "CONTROL with START");
      check_credits_settled("after the short resets");
    endtask

    // ---------------------------------------------------------------------------------------
    // register accesses across a core reset

    function automatic logic [31:0] node_value(int seed);
      return {13'b0, 3'(5 * seed + 1), 5'b0, 3'(3 * seed + 2), 5'b0, 3'(seed + 1)};
    endfunction

    // A NODE access whose reg_req rose 'offset' core cycles before rst_core_n falls for 'width'
    // cycles. The core's outcome depends on whether reg_ack had risen before the reset.
    task automatic access_across_core_reset(bit write, int offset, int width, int trial, inout int met);
      logic [31:0] earlier;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] after;
      bit acked_first;
      bit acked;
      int waited;
      string what;

      earlier = node_value(2 * trial);
      value = node_value(2 * trial + 1);
      what = $sformatf("of NODE, rst_core_n low from %0d to %0d cycles after reg_req rose", offset, offset + width);
      what = write ? {"write ", what} : {"read ", what};
      ack_case = what;
      reg_write_word(REG_NODE, earlier);
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= REG_NODE;
      reg_wdata <= value;
      acked_first = 0;
      acked = 0;
      rdata = '0;
      fork
        begin
          repeat (offset) @(posedge clk_core);
          #(period_ns * 0.3);
          acked_first = acked || reg_ack;
          -> core_reset_assert;
          repeat (width) @(posedge clk_core);
          #(period_ns * 0.4);
          -> core_reset_release;
        end
        begin
          waited = 0;
          do begin
            @(posedge clk_reg);
            waited++;
          end while (!reg_ack && waited < 400);
          acked = reg_ack;
          rdata = reg_rdata;
          if (!reg_ack) fail($sformatf("%s: no acknowledge", what));
          reg_req <= 1'b0;
          while (reg_ack && waited < 800) begin
            @(posedge clk_reg);
            waited++;
          end
        end
      join
      after_core_reset();
      reg_read_word(REG_NODE, after);

      if (acked_first) begin
        if (!write && rdata != earlier) fail($sformatf("%s: acknowledged before the reset, the read returned %h, expected %h", what, rdata, earlier));
        if (after != 0) fail($sformatf("%s: acknowledged before the reset, NODE reads %h afterwards, expected its reset value 0", what, after));
      end else begin
        met++;
        if (!write && rdata != 0) begin
          fail($sformatf("%s: the read returned %h, NODE's value from before the reset; not acknowledged before it, the read must be performed after the release and return 0",
                         what, rdata));
        end
        if (write && after != value) begin
          fail($sformatf("%s: NODE reads %h afterwards; not acknowledged before the reset, the write must be performed again after the release (%h)",
                         what, after, value));
        end
        if (!write && after != 0) fail($sformatf("%s: NODE reads %h afterwards, expected its reset value 0", what, after));
      end
    endtask

    // a write acknowledged, then a core reset while the master still holds reg_req
    task automatic write_held_across_core_reset(logic [15:0] address, logic [31:0] data, int delay, int width,
                                                input string what);
      int waited;

      ack_case = what;
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= address;
      reg_wdata <= data;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (!reg_ack && waited < 400);
      if (!reg_ack) fail($sformatf("%s: no acknowledge", what));

      // the master holds reg_req for 8 register cycles after reg_ack
      fork
        begin
          repeat (8) @(posedge clk_reg);
          reg_req <= 1'b0;
        end
        begin
          repeat (delay) @(posedge clk_reg);
          #(1.2);
          -> core_reset_assert;
          repeat (width) @(posedge clk_core);
          #(period_ns * 0.4);
          -> core_reset_release;
        end
      join
      waited = 0;
      while (reg_ack && waited < 400) begin
        @(posedge clk_reg);
        waited++;
      end
      if (reg_ack) fail($sformatf("%s: acknowledge stuck high", what));
      after_core_reset();
    endtask

    // the slot channels left idle after the START case's release
    bit ready_fell;

    task automatic test_reset_regport();
      int offsets [4];
      int widths [3];
      int held_widths [3];
      int trial;
      int met;
      string what;

      cycle_limit = 60000;
      bring_up();
      ack_watch = 1'b1;

      // requests not yet acknowledged when the core reset comes
      offsets = '{14, 17, 20, 23};
      widths = '{2, 9, 30};
      trial = 0;
      met = 0;
      foreach (offsets[i]) begin
        foreach (widths[j]) begin
          for (int write = 0; write < 2; write++) begin
            access_across_core_reset(bit'(write), offsets[i], widths[j], trial, met);
            trial++;
          end
        end
      end
      $display("%0d of %0d accesses met the core reset before their acknowledge", met, trial);
      if (met == 0) fail("no register access met the core reset before its acknowledge");

      // writes acknowledged, the core reset while reg_req is still high
      held_widths = '{2, 7, 13};
      for (int delay = 0; delay < 6; delay += 2) begin
        foreach (held_widths[j]) begin
          what = $sformatf("NODE write acknowledged, then rst_core_n low for %0d cycles from %0d register cycles after reg_ack, reg_req still high",
                           held_widths[j], delay);
          write_held_across_core_reset(REG_NODE, node_value(delay + j), delay, held_widths[j], what);
          reg_expect(REG_NODE, 32'h0, 32'hffff_ffff, what);
        end
      end

      // and a START, which must leave the unit idle
      ready_fell = 0;
      fork
        begin
          @(posedge rst_core_n);
          wait (sc_req_ready == 4'hf);
          repeat (400) begin
            @(posedge clk_core);
            if (sc_req_ready != 4'hf || step_done) ready_fell = 1;
          end
        end
      join_none
      what = "START acknowledged, then rst_core_n low for 6 cycles while reg_req was still high";
      write_held_across_core_reset(REG_CONTROL, 32'h1, 1, 6, what);
      wait_cycles(400);
      if (ready_fell) fail($sformatf("%s: scK_req_ready fell after the release, a step started; the write was complete before the reset and the unit must stay idle", what));
      expect_phase(PHASE_IDLE, what);
      wait_links_up("after the register accesses across core resets");
    endtask

    // ---------------------------------------------------------------------------------------
    // HALO written during the scan

    task automatic test_halo_change();
      localparam int HALO_OLD = 1 << 20;
      localparam int HALO_NEW = (1 << 23) - 7;
      int waited;
      int old_words;
      int new_words;
      int first_new [SLICE_COUNT];

      cycle_limit = 40000;
      bring_up();
      reg_expect(REG_HALO, 32'(HALO_OLD), 32'hffff_ffff, "HALO before the step");

      // Every atom has x between the two halos on the minus side and y between them on the
      // plus side, so a word that takes one side's test from each value matches neither.
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        for (int k = 0; k < SLICE_COUNT; k++) begin
          write_slot(k, slot, atom_at(HALO_OLD + int'($urandom_range(HALO_NEW - HALO_OLD - 1)),
                                      BOX - HALO_NEW + int'($urandom_range(HALO_NEW - HALO_OLD - 1)), inside_coordinate()));
        end
      end
      wait_requests_taken();
      predict_step(0);
      send_markers(0, '0);
      pulse_step_start();
      waited = 0;
      while (sc_req_ready != 0 && waited < 20) begin
        @(posedge clk_core);
        waited++;
      end

      // about 100 cycles into the scan, with the register port's own latency
      wait_cycles(85);
      reg_write_word(REG_HALO, 32'(HALO_NEW));
      halo = HALO_NEW;
      wait_step_done(3000, "HALO written during the scan");
      wait_tx_quiet();
      verify_departures(1, "HALO written during the scan");

      clear_responses();
      for (int k = 0; k < SLICE_COUNT; k++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) request(k, OP_READ, slot, '0);
      end
      old_words = 0;
      new_words = 0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        first_new[k] = -1;
        wait_responses(k, SLOT_COUNT, "the reads after HALO was written during the scan");
        foreach (chan_done[k][i]) begin
          response_t entry;
          logic [31:0] old_word;
          logic [31:0] new_word;
          entry = chan_done[k][i];
          if (entry.data != box_record[k][entry.address]) begin
            fail($sformatf("slice %0d slot %0d: read %h, expected the atom written there", k, entry.address, entry.data));
            continue;
          end
          old_word = mask_word(entry.data, HALO_OLD);
          new_word = mask_word(entry.data, HALO_NEW);
          if (entry.mask == new_word) begin
            new_words++;
            if (first_new[k] < 0) first_new[k] = int'(entry.address);
          end else if (entry.mask == old_word) begin
            old_words++;
            if (first_new[k] >= 0) begin
              fail($sformatf("slice %0d slot %0d has the old HALO's word after slot %0d had the new one; the new value applies to atoms scanned after the write",
                             k, entry.address, first_new[k]));
            end
          end else begin
            fail($sformatf("slice %0d slot %0d: {mask, cell} %h is neither the old HALO's %h nor the new HALO's %h; HALO written during the scan applies whole to each atom",
                           k, entry.address, entry.mask, old_word, new_word));
          end
        end
      end
      $display("HALO written during the scan: %0d words of the old value, %0d of the new, first new slot %0d %0d %0d %0d",
               old_words, new_words, first_new[0], first_new[1], first_new[2], first_new[3]);
      if (old_words == 0 || new_words == 0) fail("the HALO write did not land inside the scan");
      reg_expect(REG_HALO, 32'(HALO_NEW), 32'hffff_ffff, "HALO after the step");
      reg_expect(REG_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after HALO was written during the scan");
    endtask

    // ---------------------------------------------------------------------------------------
    // a bit error in a slot's SRAM word before the scan

    task automatic test_scan_parity();
      record_t atom;
      record_t spoiled;

      cycle_limit = 30000;
      bring_up();
      atom = atom_at(1 << 23, 1 << 23, 1 << 23);
      write_slot(0, 5, atom);
      for (int k = 1; k < SLICE_COUNT; k++) write_slot(k, 5, stayer());
      wait_requests_taken();
      wait_cycles(10);
      predict_step(0);

      // bit 24 of word 0, so pos_x reads 2^24 + 2^23
      sram_upset::address = 8'd5;
      sram_upset::match = atom[63:0];
      sram_upset::flip = 64'h1 << 24;
      sram_upset::requests++;
      wait_cycles(2);
      spoiled = atom;
      spoiled[24] = ~spoiled[24];
      box_record[0][5] = spoiled;
      clear_responses();
      request(0, OP_READ, 5, '0);
      wait_responses(0, 1, "the read of the slot with a bit error");
      if (chan_done[0].size() > 0 && chan_done[0][0].data != spoiled) begin
        fail($sformatf("slice 0 slot 5 reads %h after the bit error was placed, expected %h", chan_done[0][0].data, spoiled));
      end

      send_markers(0, '0);
      pulse_step_start();
      wait_step_done(3000, "scan of a record with bad parity");
      wait_tx_quiet();
      foreach (tx_log[i]) begin
        if (tx_log[i].flit[1:0] == KIND_ATOM && identity(tx_log[i].flit[255:64]) == identity(atom)) begin
          fail($sformatf("the atom with a bit error in slice 0 slot 5 was sent on tx%0d at cycle %0d as %s; a record that fails parity at the scan stays and is never sent",
                         tx_log[i].port, tx_log[i].seen_at, describe(tx_log[i].flit)));
        end
      end
      verify_departures(1, "scan of a record with bad parity");
      expect_counter(REG_CNT_PARITY, 1, "CNT_PARITY after the scan of a record with bad parity");
      expect_counter(REG_CNT_RANGE, 0, "CNT_RANGE after the scan of a record with bad parity");
      reg_expect(REG_ERRORS, 32'h1 << ERR_PARITY, 32'h1ff, "ERRORS after the scan of a record with bad parity");

      // the atom stays in its slot, with the word of its clamped coordinates
      clear_responses();
      request(0, OP_READ, 5, '0);
      wait_responses(0, 1, "the read of the slot with bad parity after the step");
      if (chan_done[0].size() > 0) begin
        if (chan_done[0][0].data != spoiled) begin
          fail($sformatf("slice 0 slot 5 reads %h after the step, expected the atom with bad parity to stay there (%h)",
                         chan_done[0][0].data, spoiled));
        end else begin
          if (chan_done[0][0].mask != mask_word(spoiled, halo)) begin
            fail($sformatf("slice 0 slot 5: {mask, cell} %h after the step, expected %h from its clamped coordinates",
                           chan_done[0][0].mask, mask_word(spoiled, halo)));
          end
          check_lists("scan of a record with bad parity");
        end
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // flits of the old step sampled at the first edge at which step_done is high

    task automatic test_late_marker();
      int late_source;
      int atom_source;
      logic [25:0] skip;
      logic [31:0] status;

      cycle_limit = 30000;
      bring_up();
      late_source = 19;
      atom_source = neighbor_index(1, 0, 0);
      skip = '0;
      skip[late_source] = 1'b1;

      // a drain that waits for neighbor 19, ended by FORCE_END
      predict_step(0);
      send_markers(0, skip);
      pulse_step_start();
      wait_channels_open(3000);
      wait_links_idle(2000, "step without the marker of neighbor 19");
      wait_cycles(20);
      expect_phase(PHASE_DRAIN, "step without the marker of neighbor 19");
      reg_expect(REG_MARKERS, {6'b0, ~skip}, 32'hffff_ffff, "MARKERS without neighbor 19");
      done_flits[source_port(late_source)] = neighbor_flit(KIND_MARKER, late_source, '0, 0);
      done_flits[source_port(atom_source)] = neighbor_flit(KIND_ATOM, atom_source, stayer(), 0);
      reg_write_word(REG_CONTROL, 32'h2);
      wait_step_done(2000, "FORCE_END");
      wait_cycles(20);
      if (done_flits_edge != done_edge || !done_flits_with_done) begin
        fail("the late flits were not sampled at the first edge at which step_done is high");
      end
      reg_expect(REG_STEP, 32'd1, 32'hffff_ffff, "STEP after FORCE_END");
      reg_expect(REG_MARKERS, 32'h0, 32'hffff_ffff,
                 "MARKERS in done, after neighbor 19's marker of step 0 came at the first edge with step_done high");
      reg_expect(REG_ATOMS, 32'h0, 32'h0000_07ff, "ATOMS in done, after an atom of step 0 came at the first edge with step_done high");
      expect_counter(REG_CNT_WRONG_STEP, 2, "CNT_WRONG_STEP for the marker and the atom of step 0 at the first edge with step_done high");
      reg_expect(REG_ERRORS, (32'h1 << ERR_FORCED) | (32'h1 << ERR_WRONG_STEP), 32'h1ff, "ERRORS after FORCE_END and the late flits");
      close_step(0, "FORCE_END");

      // the next step waits for neighbor 19's own marker, and the old atom is never placed
      reg_write_word(REG_ERRORS, 32'h1ff);
      predict_step(1);
      send_markers(1, skip);
      pulse_step_start();
      wait_channels_open(3000);
      wait_links_idle(2000, "step 1 without the marker of neighbor 19");
      wait_cycles(100);
      reg_read_word(REG_STATUS, status);
      if (status[2:0] != 3'(PHASE_DRAIN)) begin
        fail($sformatf("step 1 left drain without neighbor 19's marker (phase %0d); its marker of step 0 counted for step 1", status[2:0]));
      end
      send_marker(late_source, 1);
      wait_step_done(2000, "step 1");
      close_step(0, "step 1");
      reg_expect(REG_ERRORS, 32'h0, 32'h1ff, "ERRORS after step 1");
      check_credits_settled("after the late flits");
    endtask

    function void setup();
      for (int source = 0; source < NEIGHBOR_COUNT; source++) begin
        port_sources[source_port(source)].push_back(source);
      end
      lists = new();
      step_number = 0;
      next_identity = 0;
      verified_tx = 0;
    endfunction

    // A run may name several tests, separated by commas, which run in that
    // order, each from a reset that its own start gives.
    task automatic run(string names);
      string name;
      int first;
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          name = names.substr(first, i - 1);
          first = i + 1;
          test_name = name;
          cycle_start = cycle;
          lists = new();
          step_number = 0;
          next_identity = 0;
          verified_tx = tx_log.size();
          run_one(name);
          if (verbose) $display("test %s ends at cycle %0d", name, cycle);
        end
      end
    endtask

    task automatic run_one(string name);
      case (name)
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "regs": test_regs();
        "errors": test_errors();
        "credits": test_credits();
        "backpressure": test_backpressure();
        "reset_departures": test_reset_departures();
        "ordering": test_ordering();
        "overflow": test_overflow();
        "timeout": test_timeout();
        "channel": test_channel();
        "model_cases": test_model_cases();
        "reset_short": test_reset_short();
        "reset_regport": test_reset_regport();
        "halo_change": test_halo_change();
        "scan_parity": test_scan_parity();
        "late_marker": test_late_marker();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  testbench bench;

  initial begin
    int seed;
    reset_seen = 0;
    errors = 0;
    cycle = 0;
    cycle_start = 0;
    cycle_limit = 400000;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    step_start = 1'b0;
    sc_req_valid = '0;
    sc_rsp_ready = '0;
    tx_credit = '0;
    rx_valid = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < SLICE_COUNT; k++) begin
      sc_req_op[k] = '0;
      sc_req_addr[k] = '0;
      sc_req_data[k] = '0;
      chan_hold[k] = 0;
      rsp_hold[k] = 0;
    end
    for (int n = 0; n < PORT_COUNT; n++) begin
      rx_data[n] = '0;
      tx_delay[n] = ROUTER_TURNAROUND;
      tx_blocked[n] = 0;
      rx_hold[n] = 0;
      rx_queued_atoms[n] = 0;
    end
    probe_flit = '1;
    rate_state = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    bench = new();
    bench.setup();
    bench.run(test_name);
    finish_run();
  end

endmodule
