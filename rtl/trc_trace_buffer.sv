// Trace buffer of 1,280 rows in 20 SRAMs, written by the packer and read into the row FIFO.
module trc_trace_buffer
  import trc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   atb_rst_in_core,  // registered in this domain
  input  logic                   row_valid,
  input  logic [8*ROW_BYTES-1:0] row_data,
  input  logic                   row_mark,
  input  logic [6:0]             row_id,
  output logic [6:0]             write_id,         // ID of the last row written
  output logic                   change_busy,      // a change of ID is recorded or being recorded
  input  logic [2:0]             fifo_free,
  output logic                   fifo_write,
  output logic [8*ROW_BYTES-1:0] fifo_data,
  output logic                   fifo_mark,
  output logic [6:0]             fifo_id,
  output logic [10:0]            level
);

  localparam int COLUMN_BITS = 8 * ROW_BYTES / BUFFER_COLUMNS;
  localparam int INDEX_WIDTH = 8;
  localparam int LEVEL_WIDTH = 11;
  localparam logic [2:0] LAST_BANK = 3'(BUFFER_BANKS - 1);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The checks start after the first reset, because the state before it is unknown. The flag
  // drives nothing but the checks, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  // ROW REGISTER
  logic                   row_clk;
  logic                   row_valid_q;
  logic                   row_mark_q;
  logic [6:0]             row_id_q;
  logic [8*ROW_BYTES-1:0] row_data_q;

  trc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data_q <= row_data;
    row_mark_q <= row_mark;
    row_id_q <= row_id;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
    end
  end

  // WRITE ADDRESS
  // Bank and index of the row in the row register, counted separately.
  logic [2:0]             write_bank;
  logic [INDEX_WIDTH-1:0] write_index;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_bank <= '0;
      write_index <= '0;
    end else if (row_valid_q) begin
      if (write_bank == LAST_BANK) begin
        write_bank <= '0;
        write_index <= write_index + 1'b1;
      end else begin
        write_bank <= write_bank + 1'b1;
      end
    end
  end

  // WRITE COMMIT
  // The SRAM write happens at the end of the cycle in which the column registers hold it.
  logic write_commit_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_commit_q <= 1'b0;
    end else begin
      write_commit_q <= row_valid_q;
    end
  end

  // READ CONTROL
  logic [2:0]             read_bank;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_issued_q;
  logic                   read_returned_q;
  logic                   read_loaded_q;
  logic [1:0]             in_flight;
  logic                   bank_conflict;
  logic                   read_credit;
  logic                   level_nonzero_q;
  logic                   read_go;

  assign in_flight = 2'(read_issued_q) + 2'(read_returned_q) + 2'(read_loaded_q);
  assign bank_conflict = row_valid_q && (write_bank == read_bank);
  assign read_credit = fifo_free > {1'b0, in_flight};
  assign read_go = level_nonzero_q && read_credit && !bank_conflict && !atb_rst_in_core;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_bank <= '0;
      read_index <= '0;
    end else if (read_go) begin
      if (read_bank == LAST_BANK) begin
        read_bank <= '0;
        read_index <= read_index + 1'b1;
      end else begin
        read_bank <= read_bank + 1'b1;
      end
    end
  end

  // An ATB reset drops the reads in flight at once, because the FIFO write side clears with it.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_issued_q <= 1'b0;
      read_returned_q <= 1'b0;
      read_loaded_q <= 1'b0;
    end else begin
      read_issued_q <= read_go;
      read_returned_q <= read_issued_q && !atb_rst_in_core;
      read_loaded_q <= read_returned_q && !atb_rst_in_core;
    end
  end

  // LEVEL
  // Both neighbours of the level are ready before read_go settles, which selects late.
  logic [LEVEL_WIDTH-1:0] level_q;
  logic [LEVEL_WIDTH-1:0] level_plus;
  logic [LEVEL_WIDTH-1:0] level_minus;
  logic [LEVEL_WIDTH-1:0] level_next;
  logic                   level_nonzero_next;

  assign level_plus = level_q + 1'b1;
  assign level_minus = level_q - 1'b1;

  always_comb begin
    level_next = level_q;
    level_nonzero_next = level_nonzero_q;
    if (write_commit_q && !read_go) begin
      level_next = level_plus;
      level_nonzero_next = 1'b1;
    end
    if (!write_commit_q && read_go) begin
      level_next = level_minus;
      level_nonzero_next = |level_minus;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      level_q <= '0;
      level_nonzero_q <= 1'b0;
    end else begin
      level_q <= level_next;
      level_nonzero_q <= level_nonzero_next;
    end
  end

  assign level = level_q;

  // FLUSH MARK
  logic                   mark_clk;
  logic                   mark_set;
  logic                   mark_hit;
  logic                   mark_valid_q;
  logic [2:0]             mark_bank_q;
  logic [INDEX_WIDTH-1:0] mark_index_q;
  logic                   issued_mark_q;
  logic                   returned_mark_q;
  logic                   loaded_mark_q;

  assign mark_set = row_valid_q && row_mark_q;
  assign mark_hit = mark_valid_q && (mark_bank_q == read_bank) && (mark_index_q == read_index);

  trc_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_set),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_bank_q <= write_bank;
    mark_index_q <= write_index;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mark_valid_q <= 1'b0;
    end else if (mark_set) begin
      mark_valid_q <= 1'b1;
    end else if (read_go && mark_hit) begin
      mark_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    issued_mark_q <= mark_hit;
    returned_mark_q <= issued_mark_q;
    loaded_mark_q <= returned_mark_q;
  end

  // ATB ID CHANGE
  // The write side keeps the ID of the last row written. A row with another ID records its position and ID, and
  // the read side takes the new ID from that row on. Only one change can wait to be read, so the packer lets a
  // trace under another ID in only while no change is recorded and every row before it has been written.
  logic                   change_clk;
  logic                   change_set;
  logic                   change_hit;
  logic [6:0]             write_id_q;
  logic                   change_valid_q;
  logic [2:0]             change_bank_q;
  logic [INDEX_WIDTH-1:0] change_index_q;
  logic [6:0]             change_id_q;
  logic [6:0]             read_id_q;
  logic [6:0]             read_row_id;
  logic [6:0]             issued_id_q;
  logic [6:0]             returned_id_q;
  logic [6:0]             loaded_id_q;

  assign change_set = row_valid_q && (row_id_q != write_id_q);
  assign change_hit = change_valid_q && (change_bank_q == read_bank) && (change_index_q == read_index);
  assign read_row_id = change_hit ? change_id_q : read_id_q;

  trc_clock_gate u_change_gate (
    .clk         (clk),
    .enable      (change_set),
    .test_enable (scan_en),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk) begin
    change_bank_q <= write_bank;
    change_index_q <= write_index;
    change_id_q <= row_id_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_id_q <= 7'h10;
      read_id_q <= 7'h10;
      change_valid_q <= 1'b0;
    end else begin
      if (row_valid_q) begin
        write_id_q <= row_id_q;
      end
      if (read_go && change_hit) begin
        read_id_q <= change_id_q;
      end
      if (change_set) begin
        change_valid_q <= 1'b1;
      end else if (read_go && change_hit) begin
        change_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_id_q <= read_row_id;
    returned_id_q <= issued_id_q;
    loaded_id_q <= returned_id_q;
  end

  assign write_id = write_id_q;
  assign change_busy = change_valid_q | change_set;

  // COLUMN GROUPS
  logic [BUFFER_BANKS-1:0] write_onehot;
  logic [BUFFER_BANKS-1:0] read_onehot;

  always_comb begin
    write_onehot = '0;
    read_onehot = '0;
    for (int b = 0; b < BUFFER_BANKS; b++) begin
      write_onehot[b] = row_valid_q && (write_bank == 3'(b));
      read_onehot[b] = read_go && (read_bank == 3'(b));
    end
  end

  for (genvar c = 0; c < BUFFER_COLUMNS; c++) begin : g_col
    logic                                     write_clk;
    logic                                     load_clk;
    logic [BUFFER_BANKS-1:0]                  write_select_q;
    logic [BUFFER_BANKS-1:0]                  read_select_q;
    logic [BUFFER_BANKS-1:0]                  output_select_q;
    logic [INDEX_WIDTH-1:0]                   write_address_q;
    logic [INDEX_WIDTH-1:0]                   read_address_q;
    logic [COLUMN_BITS-1:0]                   write_word_q;
    logic [BUFFER_BANKS-1:0][COLUMN_BITS-1:0] bank_word;
    logic [COLUMN_BITS-1:0]                   read_word;
    logic [COLUMN_BITS-1:0]                   read_word_q;

    // Repeater registers above the column group
    trc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (row_valid_q),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word_q <= row_data_q[COLUMN_BITS*c +: COLUMN_BITS];
      write_address_q <= write_index;
    end

    always_ff @(posedge clk) begin
      read_address_q <= read_index;
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        write_select_q <= '0;
        read_select_q <= '0;
        output_select_q <= '0;
      end else begin
        write_select_q <= write_onehot;
        read_select_q <= read_onehot;
        output_select_q <= read_select_q;
      end
    end

    // SRAM banks
    for (genvar b = 0; b < BUFFER_BANKS; b++) begin : g_bank
      trc_sram u_ram (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (write_select_q[b] || read_select_q[b]),
        .write_enable (write_select_q[b]),
        .address      (write_select_q[b] ? write_address_q : read_address_q),
        .write_data   (write_word_q),
        .read_data    (bank_word[b])
      );
    end

    // Bank mux register
    always_comb begin
      read_word = '0;
      for (int b = 0; b < BUFFER_BANKS; b++) begin
        read_word = read_word | (bank_word[b] & {COLUMN_BITS{output_select_q[b]}});
      end
    end

    trc_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (|output_select_q),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      read_word_q <= read_word;
    end

    assign fifo_data[COLUMN_BITS*c +: COLUMN_BITS] = read_word_q;
  end

  // FIFO WRITE
  assign fifo_write = read_loaded_q && !atb_rst_in_core;
  assign fifo_mark = loaded_mark_q;
  assign fifo_id = loaded_id_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert (!(write_commit_q && (level_q >= LEVEL_WIDTH'(BUFFER_ROWS))));
      assert (!(mark_set && mark_valid_q));
      assert (!(change_set && change_valid_q));
      assert (!(read_go && (level_q == '0)));
    end
  end

endmodule
