module cdc_hold_check #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic             request,
  input logic             ack_synced,
  input logic [WIDTH-1:0] hold
);

  // The state before each edge is kept and judged at the next edge, where the
  // load that the first edge made is seen. Nothing is judged before the first
  // edge that sees the sender in reset, since the random start state means
  // nothing until then.
  logic [WIDTH-1:0] hold_before;
  logic             in_reset = 1'b0;
  logic             in_flight = 1'b0;
  logic             armed = 1'b0;
  int               words = 0;
  int               changes = 0;

  always @(posedge clk) begin
    string cause;
    if (armed && (in_reset || in_flight) && hold !== hold_before) begin
      changes++;
      cause = in_reset ? "its sender was in reset" : "its word was in flight";
      if (changes <= 5)
        $display("HOLD FAIL %0t ns: %s holding register changed from %h to %h while %s",
                 $realtime, NAME, hold_before, hold, cause);
    end

    // Send at this edge
    if (armed && reset_n && ack_synced == request)
      words++;

    hold_before = hold;
    in_reset = !reset_n;
    in_flight = ack_synced != request;
    if (!reset_n)
      armed = 1'b1;
  end

  final
    $display("HOLD %s: %0d words sent, %0d changes in flight or in reset", NAME, words, changes);

endmodule

// CROSSINGS
bind cdc cdc_hold_check #(.NAME("control"), .WIDTH(CONTROL_WIDTH + 1)) u_control_hold_check (
  .clk        (clk_fabric),
  .reset_n    (fabric_reset_n),
  .request    (control_request),
  .ack_synced (control_ack_synced),
  .hold       (control_hold)
);

bind cdc cdc_hold_check #(.NAME("status"), .WIDTH(STATUS_WIDTH + 2)) u_status_hold_check (
  .clk        (clk_core),
  .reset_n    (core_reset_n),
  .request    (status_request),
  .ack_synced (status_ack_synced),
  .hold       (status_hold)
);
