// Pulse crossing by a toggle that is held until the destination returns it.
module trc_pulse_cdc (
  input  logic source_clk,
  input  logic source_clear,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_clear,
  output logic destination_pulse
);

  logic toggle_q;
  logic seen_q;

  // SOURCE SIDE
  // Pulses that arrive while a toggle is crossing wait as one request.
  logic waiting_q;
  logic acknowledge;
  logic busy;
  logic launch;

  trc_sync u_acknowledge_sync (
    .clk (source_clk),
    .rst (source_clear),
    .d   (seen_q),
    .q   (acknowledge)
  );

  assign busy = toggle_q ^ acknowledge;
  assign launch = !busy && (source_pulse || waiting_q);

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      toggle_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ launch;
      waiting_q <= (waiting_q || source_pulse) && !launch;
    end
  end

  // DESTINATION SIDE
  logic toggle_destination;
  logic pulse_q;

  trc_sync u_toggle_sync (
    .clk (destination_clk),
    .rst (destination_clear),
    .d   (toggle_q),
    .q   (toggle_destination)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_clear) begin
      seen_q <= 1'b0;
      pulse_q <= 1'b0;
    end else begin
      seen_q <= toggle_destination;
      pulse_q <= toggle_destination ^ seen_q;
    end
  end

  assign destination_pulse = pulse_q;

endmodule
