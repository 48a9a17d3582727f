// Register ring node that forwards every frame and serves the ones addressed to it.
module trc_ring_node (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       reg_write,
  output logic [6:0] reg_address,
  output logic [7:0] reg_write_data,
  output logic       reg_read,
  input  logic [7:0] reg_read_data
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // WEST INPUT FLOPS
  logic       in_valid_q;
  logic [7:0] in_data_q;

  always_ff @(posedge clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
  end

  // POSITION IN THE RUN
  logic [1:0] position_q;  // place of in_data_q in its run, 3 from the fourth byte on
  logic       skip_q;      // rest of a run that began in reset

  always_ff @(posedge clk) begin
    if (!in_valid_q) begin
      position_q <= 2'd0;
    end else if (position_q != 2'd3) begin
      position_q <= position_q + 2'd1;
    end
  end

  // A run that is under way when the reset ends is dropped up to its end, so the next node never takes its tail
  // for a new frame.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      skip_q <= 1'b1;
    end else if (!in_valid_q) begin
      skip_q <= 1'b0;
    end
  end

  logic byte_live;
  logic at_header;
  logic at_command;
  logic at_data;

  assign byte_live = in_valid_q & ~skip_q;
  assign at_header = byte_live & (position_q == 2'd0);
  assign at_command = byte_live & (position_q == 2'd1);
  assign at_data = byte_live & (position_q == 2'd2);

  // HEADER
  logic       header_served;
  logic [6:0] header_hop;
  logic       addressed;
  logic       serve_q;

  assign header_served = in_data_q[7];
  assign header_hop = in_data_q[6:0];
  assign addressed = ~header_served & (header_hop == 7'd0);

  always_ff @(posedge clk) begin
    if (at_header) begin
      serve_q <= addressed;
    end
  end

  // COMMAND BYTE
  logic command_clk;
  logic write_q;
  logic [6:0] address_q;

  trc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (at_command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= in_data_q[7];
    address_q <= in_data_q[6:0];
  end

  // REGISTER ACCESS
  assign reg_write = at_data & serve_q & write_q;
  assign reg_read = at_data & serve_q & ~write_q;
  assign reg_address = address_q;
  assign reg_write_data = in_data_q;

  // OUTGOING BYTE
  logic [7:0] next_data;

  always_comb begin
    next_data = in_data_q;
    if (at_header && !header_served) begin
      if (addressed) begin
        next_data = 8'h80;
      end else begin
        next_data = {1'b0, header_hop - 7'd1};
      end
    end
    if (at_data && serve_q && !write_q) begin
      next_data = reg_read_data;
    end
  end

  // EAST OUTPUT REGISTERS
  logic       out_valid_q;
  logic [7:0] out_data_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= byte_live;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= next_data;
  end

  // The synchronized reset also masks the valid pin, because the registered reset reaches out_valid_q only two
  // edges after the reset is asserted.
  assign ring_out_valid = out_valid_q & ~rst;
  assign ring_out_data = out_data_q;

endmodule
