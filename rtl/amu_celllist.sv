// Cell lists: prefix over the counter stream, cursors, scatter and list and table reads.
// In count the slices stream their 64 cell counters in lock-step. We add them per list and load
// each cell's cursor with the running sum, its start. In scatter each list takes one entry per
// cycle, reads its cell's cursor, writes the entry at that position through the write mask and
// stores the cursor plus one; a same-cell entry right behind takes the incremented value from the
// pipeline. After scatter every cursor holds the end of its cell, which is the start of the next,
// so the cell table is read from the cursors: start = cursor[c-1], count = cursor[c] - start.
// Table reads therefore wait while count or scatter is running. List and table reads for the
// slot channels and the register port share one arbiter and are answered in order per requester.
module amu_celllist
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] phase,
  input  logic count_go,

  // counter stream
  input  logic cnt_valid,
  input  logic [CELL_BITS-1:0] cnt_cell,
  input  logic [SLICES-1:0][COUNT_BITS-1:0] cnt_value,
  output logic counts_done,

  // scatter streams
  input  logic [SLICES-1:0] lst_valid,
  input  logic [SLICES-1:0][SLOT_BITS-1:0] lst_slot,
  input  logic [SLICES-1:0][CELL_BITS-1:0] lst_cell,
  output logic [SLICES-1:0] scatter_complete,

  // list and table reads from the slices
  input  logic [SLICES-1:0] lrd_valid,
  input  logic [SLICES-1:0] lrd_table,
  input  logic [SLICES-1:0][7:0] lrd_addr,
  output logic [SLICES-1:0] lrd_rsp_valid,
  output logic [63:0] lrd_rsp_data,

  // table reads from the register port
  input  logic table_read,
  input  logic [CELL_BITS-1:0] table_read_cell,
  output logic table_read_done
);

  localparam int LIST_BITS = $clog2(LIST_WORDS * 4);
  localparam int CURSOR_BITS = LIST_BITS + 1;
  localparam int READ_QUEUE_DEPTH = 4;
  localparam int REQUESTERS = SLICES + 1;

  // counter stream registers
  logic cnt_valid_q;
  logic [CELL_BITS-1:0] cnt_cell_q;
  logic [SLICES-1:0][COUNT_BITS-1:0] cnt_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid_q <= 1'b0;
    end else begin
      cnt_valid_q <= cnt_valid;
    end
    cnt_cell_q <= cnt_cell;
    cnt_value_q <= cnt_value;
  end

  // list counts and slice totals
  logic sum_valid_q;
  logic [CELL_BITS-1:0] sum_cell_q;
  logic [1:0][CURSOR_BITS-1:0] count_q;
  logic [SLICES-1:0][COUNT_BITS-1:0] total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= cnt_valid_q;
    end
    sum_cell_q <= cnt_cell_q;
    count_q[0] <= CURSOR_BITS'(cnt_value_q[0]) + CURSOR_BITS'(cnt_value_q[1]);
    count_q[1] <= CURSOR_BITS'(cnt_value_q[2]) + CURSOR_BITS'(cnt_value_q[3]);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n || count_go) begin
        total_q[s] <= '0;
      end else if (cnt_valid_q) begin
        total_q[s] <= total_q[s] + cnt_value_q[s];
      end
    end
  end

  // prefix
  logic [1:0][CURSOR_BITS-1:0] start_q;

  always_ff @(posedge clk) begin
    if (!rst_n || count_go) begin
      start_q <= '0;
      counts_done <= 1'b0;
    end else if (sum_valid_q) begin
      start_q[0] <= start_q[0] + count_q[0];
      start_q[1] <= start_q[1] + count_q[1];
      counts_done <= sum_cell_q == CELL_BITS'(CELLS - 1);
    end
  end

  // scatter input registers
  logic [SLICES-1:0] lst_valid_q;
  logic [SLICES-1:0][SLOT_BITS-1:0] lst_slot_q;
  logic [SLICES-1:0][CELL_BITS-1:0] lst_cell_q;
  logic [SLICES-1:0][COUNT_BITS-1:0] received_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lst_valid_q <= '0;
    end else begin
      lst_valid_q <= lst_valid;
    end
    lst_slot_q <= lst_slot;
    lst_cell_q <= lst_cell;
  end

  // Scatter ends per slice when it has sent as many entries as its counters said.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n || count_go) begin
        received_q[s] <= '0;
        scatter_complete[s] <= 1'b0;
      end else begin
        if (lst_valid_q[s]) begin
          received_q[s] <= received_q[s] + COUNT_BITS'(1);
        end
        scatter_complete[s] <= received_q[s] == total_q[s];
      end
    end
  end

  // table read sequence after the grant: end of the cell, end of the cell before, answer
  logic table_grant;
  logic table_first_q;
  logic table_second_q;
  logic table_third_q;
  logic [CELL_BITS-1:0] table_cell_q;
  logic [CELL_BITS-1:0] table_read_index;

  assign table_read_index = table_second_q ? table_cell_q - CELL_BITS'(1) : table_cell_q;

  // list A takes slices 0 and 1, list B slices 2 and 3
  logic [1:0][63:0] list_read_data;
  logic [1:0] list_read_enable;
  logic [1:0][6:0] list_read_word;
  logic [1:0][CURSOR_BITS-1:0] table_end_q;
  logic [1:0][CURSOR_BITS-1:0] table_start_q;

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic upper;
    logic in_valid;
    logic [SLOT_BITS-1:0] in_slot;
    logic [CELL_BITS-1:0] in_cell;
    logic [CELL_BITS-1:0] read_cell;
    logic [CURSOR_BITS-1:0] cursor_q [CELLS];
    logic [CURSOR_BITS-1:0] cursor_read;

    assign upper = lst_valid_q[2 * l + 1];
    assign in_valid = lst_valid_q[2 * l] || lst_valid_q[2 * l + 1];
    assign in_slot = upper ? lst_slot_q[2 * l + 1] : lst_slot_q[2 * l];
    assign in_cell = upper ? lst_cell_q[2 * l + 1] : lst_cell_q[2 * l];

    // One read port serves scatter and table reads, which never overlap.
    assign read_cell = (table_first_q || table_second_q) ? table_read_index : in_cell;
    assign cursor_read = cursor_q[read_cell];

    // cursor read, with the entry ahead bypassed when it is the same cell
    logic entry_valid_q;
    logic entry_upper_q;
    logic [SLOT_BITS-1:0] entry_slot_q;
    logic [CELL_BITS-1:0] entry_cell_q;
    logic [CURSOR_BITS-1:0] entry_cursor_q;
    logic [CURSOR_BITS-1:0] next_cursor;

    assign next_cursor = entry_cursor_q + CURSOR_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q <= 1'b0;
      end else begin
        entry_valid_q <= in_valid;
      end
      entry_upper_q <= upper;
      entry_slot_q <= in_slot;
      entry_cell_q <= in_cell;
      if (entry_valid_q && entry_cell_q == in_cell) begin
        entry_cursor_q <= next_cursor;
      end else begin
        entry_cursor_q <= cursor_read;
      end
    end

    always_ff @(posedge clk) begin
      if (table_first_q) begin
        table_end_q[l] <= cursor_read;
      end
      if (table_second_q) begin
        table_start_q[l] <= (table_cell_q == '0) ? '0 : cursor_read;
      end
    end

    // cursor write: the start in count, the incremented cursor in scatter, zero in reset
    logic cursor_write;
    logic [CELL_BITS-1:0] cursor_write_cell;
    logic [CURSOR_BITS-1:0] cursor_write_data;

    assign cursor_write = sum_valid_q || entry_valid_q;
    assign cursor_write_cell = sum_valid_q ? sum_cell_q : entry_cell_q;
    assign cursor_write_data = !rst_n ? '0 : sum_valid_q ? start_q[l] : next_cursor;

    for (genvar c = 0; c < CELLS; c++) begin : g_cursor
      logic cursor_clk;
      logic [CURSOR_BITS-1:0] value_q;

      clock_gate cursor_gate (
        .clk(clk),
        .enable((cursor_write && cursor_write_cell == CELL_BITS'(c)) || !rst_n),
        .test_enable(test_mode),
        .gated_clk(cursor_clk)
      );

      always_ff @(posedge cursor_clk) begin
        value_q <= cursor_write_data;
      end

      assign cursor_q[c] = value_q;
    end

    // list entry write through the mask
    logic [15:0] entry;
    logic [63:0] entry_mask;

    assign entry = {1'b1, 5'b0, 1'(l), entry_upper_q, entry_slot_q};

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        entry_mask[16 * j +: 16] = {16{entry_cursor_q[1:0] == 2'(j)}};
      end
    end

    regfile_128x64 list (
      .clk(clk),
      .read_enable(list_read_enable[l]),
      .read_addr(list_read_word[l]),
      .read_data(list_read_data[l]),
      .write_enable(entry_valid_q),
      .write_addr(entry_cursor_q[LIST_BITS-1:2]),
      .write_data({4{entry}}),
      .write_mask(entry_mask)
    );
  end

  // read requests, queued per slice
  localparam int POINTER_BITS = $clog2(READ_QUEUE_DEPTH);

  logic [REQUESTERS-1:0] request_pending;
  logic [REQUESTERS-1:0] request_table;
  logic [REQUESTERS-1:0][7:0] request_addr;
  logic [REQUESTERS-1:0] grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    // A packed array, so that synthesis keeps it as registers and does not fold head_q
    // back into a memory read port with a registered address.
    logic [READ_QUEUE_DEPTH-1:0][8:0] queue_q;
    logic [POINTER_BITS-1:0] write_pointer_q;
    logic [POINTER_BITS-1:0] read_pointer_q;
    logic [POINTER_BITS-1:0] next_read_pointer;
    logic [POINTER_BITS:0] used_q;
    logic [8:0] head_q;

    always_ff @(posedge clk) begin
      if (lrd_valid[s]) begin
        queue_q[write_pointer_q] <= {lrd_table[s], lrd_addr[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        used_q <= '0;
      end else begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(lrd_valid[s]);
        read_pointer_q <= read_pointer_q + POINTER_BITS'(grant[s]);
        used_q <= used_q + (POINTER_BITS + 1)'(lrd_valid[s]) - (POINTER_BITS + 1)'(grant[s]);
      end
    end

    // The head entry is kept in a register of its own, so that the arbiter starts from a
    // flop rather than from the queue's read multiplexer. It is the entry that the next read
    // pointer selects once this cycle's write has landed, so it always equals
    // queue_q[read_pointer_q].
    assign next_read_pointer = !rst_n ? '0 : read_pointer_q + POINTER_BITS'(grant[s]);

    always_ff @(posedge clk) begin
      if (lrd_valid[s] && write_pointer_q == next_read_pointer) begin
        head_q <= {lrd_table[s], lrd_addr[s]};
      end else begin
        head_q <= queue_q[next_read_pointer];
      end
    end

    assign request_pending[s] = used_q != '0;
    assign request_table[s] = head_q[8];
    assign request_addr[s] = head_q[7:0];
  end

  // register-port table read
  logic csr_pending_q;
  logic [CELL_BITS-1:0] csr_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_pending_q <= 1'b0;
    end else if (table_read) begin
      csr_pending_q <= 1'b1;
    end else if (grant[SLICES]) begin
      csr_pending_q <= 1'b0;
    end
    if (table_read) begin
      csr_cell_q <= table_read_cell;
    end
  end

  assign request_pending[SLICES] = csr_pending_q;
  assign request_table[SLICES] = 1'b1;
  assign request_addr[SLICES] = {2'b0, csr_cell_q};

  // Round-robin arbiter, starting after the last requester served. No request is granted in
  // the two cycles that follow a table grant, so that answers stay in grant order, and table
  // reads wait while the cursors are being rebuilt.
  logic tables_busy;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] priority_q;

  // The busy flag is registered next to the arbiter: the phase fans out across the top
  // column, and a table read granted in the first cycle of count still sees the old
  // table, which the interface allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_busy <= 1'b0;
    end else begin
      tables_busy <= (phase == PHASE_COUNT) || (phase == PHASE_SCATTER);
    end
  end

  assign eligible = (table_first_q || table_second_q) ? '0
                  : request_pending & ~(request_table & {REQUESTERS{tables_busy}});
  // The grant is the first eligible requester at or after the one-hot priority, written out
  // for each priority so that it maps to two levels of logic rather than a borrow chain.
  always_comb begin
    grant = '0;
    for (int p = 0; p < REQUESTERS; p++) begin
      logic [REQUESTERS-1:0] taken;
      taken = '0;
      for (int k = 0; k < REQUESTERS; k++) begin
        if (eligible[(p + k) % REQUESTERS] && taken == '0) begin
          taken[(p + k) % REQUESTERS] = 1'b1;
        end
      end
      if (priority_q[p]) begin
        grant = grant | taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= REQUESTERS'(1);
    end else if (grant != '0) begin
      priority_q <= {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};
    end
  end

  // granted request
  logic granted_table;
  logic [7:0] granted_addr;

  always_comb begin
    granted_table = 1'b0;
    granted_addr = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (grant[r]) begin
        granted_table = request_table[r];
        granted_addr = request_addr[r];
      end
    end
  end

  assign table_grant = (grant != '0) && granted_table;
  assign list_read_enable[0] = (grant != '0) && !granted_table && !granted_addr[7];
  assign list_read_enable[1] = (grant != '0) && !granted_table && granted_addr[7];
  assign list_read_word[0] = granted_addr[6:0];
  assign list_read_word[1] = granted_addr[6:0];

  // read stages: a list word one cycle after the grant, a table entry three
  logic [REQUESTERS-1:0] list_grant_q;
  logic [REQUESTERS-1:0] table_grant_q;
  logic [REQUESTERS-1:0] table_wait_q;
  logic [REQUESTERS-1:0] table_done_q;
  logic list_select_q;
  logic [1:0][CURSOR_BITS-1:0] table_count;

  assign table_count[0] = table_end_q[0] - table_start_q[0];
  assign table_count[1] = table_end_q[1] - table_start_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_grant_q <= '0;
      table_grant_q <= '0;
      table_wait_q <= '0;
      table_done_q <= '0;
      table_first_q <= 1'b0;
      table_second_q <= 1'b0;
      table_third_q <= 1'b0;
    end else begin
      list_grant_q <= granted_table ? '0 : grant;
      table_grant_q <= granted_table ? grant : '0;
      table_wait_q <= table_grant_q;
      table_done_q <= table_wait_q;
      table_first_q <= table_grant;
      table_second_q <= table_first_q;
      table_third_q <= table_second_q;
    end
    if (table_grant) begin
      table_cell_q <= granted_addr[CELL_BITS-1:0];
    end
    list_select_q <= granted_addr[7];
  end

  // response, one data register shared by every requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrd_rsp_valid <= '0;
      table_read_done <= 1'b0;
    end else begin
      lrd_rsp_valid <= list_grant_q[SLICES-1:0] | table_done_q[SLICES-1:0];
      table_read_done <= table_done_q[SLICES];
    end
    if (table_third_q) begin
      lrd_rsp_data <= {6'b0, table_count[1], 7'b0, table_start_q[1][LIST_BITS-1:0],
                       6'b0, table_count[0], 7'b0, table_start_q[0][LIST_BITS-1:0]};
    end else if (list_grant_q != '0) begin
      lrd_rsp_data <= list_read_data[list_select_q];
    end
  end

endmodule
