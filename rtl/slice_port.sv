// Slot channel request and response registers
//
// Requests enter a two-entry queue straight from the pins and are issued in order: slot reads
// and writes to the record SRAMs when granted, list and table reads to the top on lrd_*.
// Every read gets a response entry at issue, so responses leave in request order whatever
// their latency, and a slot read's entry also holds the slot's {mask, cell} word. We count
// reads from acceptance to delivery and lower sc_req_ready before the response entries and
// the output register could overflow.
module slice_port
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] phase_in,

  input  logic sc_req_valid,
  input  logic [1:0] sc_req_op,
  input  logic [SLOT_BITS-1:0] sc_req_addr,
  input  logic [RECORD_BITS-1:0] sc_req_data,
  output logic sc_req_ready,
  output logic sc_rsp_valid,
  output logic [RECORD_BITS-1:0] sc_rsp_data,
  output logic [31:0] sc_rsp_mask,
  input  logic sc_rsp_ready,

  output logic lrd_valid,
  output logic lrd_table,
  output logic [SLOT_BITS-1:0] lrd_addr,
  input  logic lrd_rsp_valid,
  input  logic [63:0] lrd_rsp_data,

  output logic access_request,
  output logic access_write,
  output logic [SLOT_BITS-1:0] access_slot,
  output logic [RECORD_BITS-1:0] access_data,
  input  logic access_grant,
  input  logic [RECORD_BITS-1:0] read_data,
  input  logic [31:0] read_mask,
  input  logic slot_free,
  output logic claim,

  output logic chan_idle,
  output logic err_write_parity,
  output logic err_write_refused
);

  localparam int REQUESTS = 2;
  localparam int RESPONSES = 4;

  typedef struct packed {
    logic [1:0] op;
    logic [SLOT_BITS-1:0] addr;
    logic [RECORD_BITS-1:0] data;
    logic writable;
  } request_t;

  // request queue
  request_t request_q [REQUESTS];
  request_t incoming;
  request_t head;
  logic [1:0] queued_q;
  logic [1:0] queued_d;
  logic request_read_q;
  logic request_write_q;
  logic accept;
  logic issue;
  logic head_valid;
  logic head_read;
  logic head_write;
  logic head_list;
  logic write_good;
  logic ready_q;
  logic ready_d;
  logic idle_d;
  logic queue_room_accept;
  logic ready_hold;
  logic queue_room_hold;
  logic queue_empty_hold;
  logic response_room;
  logic open_in;

  // responses
  logic [RECORD_BITS-1:0] response_q [RESPONSES];
  logic [31:0] response_mask_q [RESPONSES];
  logic [RESPONSES-1:0] filled_q;
  logic [1:0] allocate_q;
  logic [1:0] deliver_q;
  logic [2:0] used_q;
  logic [2:0] used_d;
  logic room;
  logic [RESPONSES-1:0] read_fill_q;
  logic read_zero_q;
  logic [1:0] list_tag_q [RESPONSES];
  logic [1:0] list_push_q;
  logic [1:0] list_pop_q;
  logic lrd_valid_q;
  logic lrd_table_q;
  logic [SLOT_BITS-1:0] lrd_addr_q;
  logic lrd_rsp_valid_q;
  logic [63:0] lrd_rsp_data_q;
  logic lrd_rsp_clk;
  logic out_load;
  logic rsp_valid_q;
  logic [RECORD_BITS-1:0] rsp_data_q;
  logic [31:0] rsp_mask_q;
  logic rsp_clk;
  logic deliver;
  logic accept_read;
  logic [2:0] outstanding_q;
  logic [2:0] outstanding_d;

  logic chan_idle_q;
  logic err_write_parity_q;
  logic err_write_refused_q;

  // accept
  assign open_in = (phase_in != PHASE_CLOSE) & (phase_in != PHASE_SCAN);
  assign accept = sc_req_valid & ready_q;
  assign accept_read = accept & (sc_req_op != OP_WRITE_SLOT);
  assign deliver = rsp_valid_q & sc_rsp_ready;

  assign incoming.op = sc_req_op;
  assign incoming.addr = sc_req_addr;
  assign incoming.data = sc_req_data;
  // sc_req_ready follows the phase a cycle late, so a write can still be accepted in the first
  // cycle of close. We perform it as one of idle or done, and close waits for it.
  assign incoming.writable = (phase_in == PHASE_IDLE) | (phase_in == PHASE_DONE) | (phase_in == PHASE_CLOSE);

  for (genvar i = 0; i < REQUESTS; i++) begin : g_request
    logic entry_clk;
    request_t entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable((accept & (request_write_q == 1'(i))) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign request_q[i] = entry;
  end

  // issue in order
  assign head = request_q[request_read_q];
  assign head_valid = queued_q != 2'd0;
  assign head_read = head.op == OP_READ_SLOT;
  assign head_write = head.op == OP_WRITE_SLOT;
  assign head_list = head.op[1];
  assign write_good = head.writable & record_parity_ok(head.data);
  assign room = used_q != 3'(RESPONSES);

  assign access_request = head_valid & ((head_read & room) | (head_write & write_good));
  assign access_write = head_write;
  assign access_slot = head.addr;
  assign access_data = head.data;
  assign claim = access_grant & head_write;

  always_comb begin
    issue = 1'b0;
    if (head_valid) begin
      if (head_read) begin
        issue = room & access_grant;
      end else if (head_write) begin
        issue = !write_good | access_grant;
      end else begin
        issue = room;
      end
    end
  end

  always_comb begin
    queued_d = queued_q;
    if (accept) begin
      queued_d = queued_d + 2'd1;
    end
    if (issue) begin
      queued_d = queued_d - 2'd1;
    end
  end

  always_comb begin
    outstanding_d = outstanding_q;
    if (accept_read) begin
      outstanding_d = outstanding_d + 3'd1;
    end
    if (deliver) begin
      outstanding_d = outstanding_d - 3'd1;
    end
  end

  // ready and chan_idle
  // Every accepted read must find a place in a response entry or the output register. The
  // conditions are prepared from registers, and the pins only select among them.
  assign queue_room_accept = (queued_q == 2'd0) | ((queued_q == 2'd1) & issue);
  assign queue_room_hold = (queued_q != 2'(REQUESTS)) | issue;
  assign queue_empty_hold = (queued_q == 2'd0) | ((queued_q == 2'd1) & issue);

  always_comb begin
    if (accept_read && !deliver) begin
      response_room = outstanding_q < 3'(RESPONSES);
    end else if (!accept_read && deliver) begin
      response_room = 1'b1;
    end else begin
      response_room = outstanding_q < 3'(RESPONSES + 1);
    end
  end

  assign ready_d = open_in & (accept ? queue_room_accept : queue_room_hold) & response_room;

  // An accepted request clears idle on its own, so idle reads ready as it would be without one.
  // The request's op then never reaches chan_idle_q, and valid meets it in the last gate.
  assign ready_hold = open_in & queue_room_hold & (deliver | (outstanding_q < 3'(RESPONSES + 1)));
  assign idle_d = !accept & !ready_hold & queue_empty_hold & (deliver ? (outstanding_q == 3'd1) : (outstanding_q == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      queued_q <= '0;
      request_read_q <= 1'b0;
      request_write_q <= 1'b0;
      outstanding_q <= '0;
      chan_idle_q <= 1'b0;
      err_write_parity_q <= 1'b0;
      err_write_refused_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      queued_q <= queued_d;
      outstanding_q <= outstanding_d;
      if (accept) begin
        request_write_q <= !request_write_q;
      end
      if (issue) begin
        request_read_q <= !request_read_q;
      end
      chan_idle_q <= idle_d;
      err_write_refused_q <= issue & head_write & !head.writable;
      err_write_parity_q <= issue & head_write & head.writable & !write_good;
    end
  end

  // response entries, allocated in request order
  always_comb begin
    used_d = used_q;
    if (issue && !head_write) begin
      used_d = used_d + 3'd1;
    end
    if (out_load) begin
      used_d = used_d - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_q <= '0;
      used_q <= '0;
      read_fill_q <= '0;
      lrd_valid_q <= 1'b0;
      list_push_q <= '0;
      list_pop_q <= '0;
      lrd_rsp_valid_q <= 1'b0;
    end else begin
      used_q <= used_d;
      if (issue && !head_write) begin
        allocate_q <= allocate_q + 2'd1;
      end
      for (int i = 0; i < RESPONSES; i++) begin
        read_fill_q[i] <= issue & head_read & (allocate_q == 2'(i));
      end
      lrd_valid_q <= issue & head_list;
      if (issue && head_list) begin
        list_push_q <= list_push_q + 2'd1;
      end
      if (lrd_rsp_valid_q) begin
        list_pop_q <= list_pop_q + 2'd1;
      end
      lrd_rsp_valid_q <= lrd_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_zero_q <= slot_free;
    if (issue && head_list) begin
      lrd_table_q <= head.op == OP_READ_TABLE;
      lrd_addr_q <= head.addr;
      list_tag_q[list_push_q] <= allocate_q;
    end
  end

  // list and table answers
  clock_gate lrd_rsp_gate (
    .clk(clk),
    .enable(lrd_rsp_valid | !rst_n),
    .test_enable(test_mode),
    .gated_clk(lrd_rsp_clk)
  );

  always_ff @(posedge lrd_rsp_clk) begin
    lrd_rsp_data_q <= lrd_rsp_data;
  end

  // A free slot reads as zeros, mask word included; its occupancy was taken when the read was
  // issued. List and table answers carry a zero mask word.
  for (genvar i = 0; i < RESPONSES; i++) begin : g_response
    logic fill_read;
    logic fill_list;
    logic entry_clk;
    logic [RECORD_BITS-1:0] entry;
    logic [31:0] entry_mask;

    assign fill_read = read_fill_q[i];
    assign fill_list = lrd_rsp_valid_q & (list_tag_q[list_pop_q] == 2'(i));

    clock_gate entry_gate (
      .clk(clk),
      .enable(fill_read | fill_list | !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_read) begin
        entry <= read_zero_q ? '0 : read_data;
        entry_mask <= read_zero_q ? '0 : read_mask;
      end else begin
        entry <= {{(RECORD_BITS - 64){1'b0}}, lrd_rsp_data_q};
        entry_mask <= '0;
      end
    end

    assign response_q[i] = entry;
    assign response_mask_q[i] = entry_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q[i] <= 1'b0;
      end else if (fill_read || fill_list) begin
        filled_q[i] <= 1'b1;
      end else if (out_load && deliver_q == 2'(i)) begin
        filled_q[i] <= 1'b0;
      end
    end
  end

  // output register
  assign out_load = filled_q[deliver_q] & (!rsp_valid_q | sc_rsp_ready);

  clock_gate rsp_gate (
    .clk(clk),
    .enable(out_load | !rst_n),
    .test_enable(test_mode),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= response_q[deliver_q];
    rsp_mask_q <= response_mask_q[deliver_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      deliver_q <= '0;
    end else begin
      rsp_valid_q <= out_load | (rsp_valid_q & !sc_rsp_ready);
      if (out_load) begin
        deliver_q <= deliver_q + 2'd1;
      end
    end
  end

  assign sc_req_ready = ready_q;
  assign sc_rsp_valid = rsp_valid_q;
  assign sc_rsp_data = rsp_data_q;
  assign sc_rsp_mask = rsp_mask_q;
  assign lrd_valid = lrd_valid_q;
  assign lrd_table = lrd_table_q;
  assign lrd_addr = lrd_addr_q;
  assign chan_idle = chan_idle_q;
  assign err_write_parity = err_write_parity_q;
  assign err_write_refused = err_write_refused_q;

endmodule
