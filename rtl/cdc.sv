// Control word to the compute domain and status word to the fabric domain.
module cdc
  import howrah_pci_pkg::*;
(
  input  logic                              clk_fabric,
  input  logic                              fabric_reset_n,
  input  logic                              clk_core,
  input  logic                              core_reset_n,
  input  logic [MODE_WIDTH+SHIFT_WIDTH-1:0] fabric_control,
  output logic                              status_valid,
  output logic                              status_baseline,
  output logic [3*COUNT_WIDTH-1:0]          status_word,
  output logic [MODE_WIDTH+SHIFT_WIDTH-1:0] core_control,
  output logic                              control_ready,
  input  logic [3*COUNT_WIDTH-1:0]          core_status
);

  localparam int CONTROL_WIDTH = MODE_WIDTH + SHIFT_WIDTH;
  localparam int STATUS_WIDTH = 3 * COUNT_WIDTH;

  // Each word crosses from a holding register straight into the capture
  // registers of the other domain. The holding register has no reset and is
  // loaded only together with a request toggle, so it is stable for the two
  // synchroniser cycles before the capture.
  //
  // Each load also stores the request value that it sends. A receiver
  // acknowledges every change of the request but takes a word only where the
  // stored value matches, so the drop that a sender's reset causes carries no
  // word. That reset must last until the receiver has seen the drop, because a
  // shorter one lets it capture the holding register while it reloads.

  // CONTROL SENDER (FABRIC)
  logic [CONTROL_WIDTH:0]   control_hold;   // {request, control}
  logic                     control_request;
  logic                     control_ack;
  logic                     control_ack_synced;
  logic                     control_send;

  sync_bit u_control_ack_sync (
    .clk      (clk_fabric),
    .reset_n  (fabric_reset_n),
    .data_in  (control_ack),
    .data_out (control_ack_synced)
  );

  assign control_send = control_ack_synced == control_request;

  always_ff @(posedge clk_fabric) begin
    if (fabric_reset_n && control_send) begin
      control_hold <= {!control_request, fabric_control};
    end
  end

  always_ff @(posedge clk_fabric or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      control_request <= 1'b0;
    end else if (control_send) begin
      control_request <= !control_request;
    end
  end

  // CONTROL RECEIVER (CORE)
  logic control_request_synced;
  logic control_take;
  logic control_carries;    // the take carries a word
  logic control_taken;   // a first word has been taken since the core reset

  sync_bit u_control_request_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (control_request),
    .data_out (control_request_synced)
  );

  assign control_take = control_request_synced != control_ack;
  assign control_carries = control_take && control_hold[CONTROL_WIDTH] == control_request_synced;

  always_ff @(posedge clk_core) begin
    if (control_carries) begin
      core_control <= control_hold[CONTROL_WIDTH-1:0];
    end
  end

  // The first word after a core reset can have been loaded long before it, so
  // only the second one is known to carry the current CTRL.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      control_ack <= 1'b0;
      control_taken <= 1'b0;
      control_ready <= 1'b0;
    end else begin
      if (control_take) begin
        control_ack <= !control_ack;
      end
      if (control_carries) begin
        control_taken <= 1'b1;
        control_ready <= control_taken;
      end
    end
  end

  // STATUS SENDER (CORE)
  logic [STATUS_WIDTH+1:0] status_hold;   // {request, mark, counts}
  logic                    status_request;
  logic                    status_ack;
  logic                    status_ack_synced;
  logic                    status_send;
  logic                    status_first;  // next word is the first after a core reset

  sync_bit u_status_ack_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

  assign status_send = status_ack_synced == status_request;

  always_ff @(posedge clk_core) begin
    if (core_reset_n && status_send) begin
      status_hold <= {!status_request, status_first, core_status};
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
      status_first <= 1'b1;
    end else if (status_send) begin
      status_request <= !status_request;
      status_first <= 1'b0;
    end
  end

  // STATUS RECEIVER (FABRIC)
  logic       status_request_synced;
  logic       status_take;
  logic       status_carries;   // the take carries a word
  logic       status_marked;
  logic [1:0] status_words;   // words taken since the fabric reset, up to three

  sync_bit u_status_request_sync (
    .clk      (clk_fabric),
    .reset_n  (fabric_reset_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  assign status_take = status_request_synced != status_ack;
  assign status_carries = status_take && status_hold[STATUS_WIDTH+1] == status_request_synced;

  always_ff @(posedge clk_fabric) begin
    if (status_carries) begin
      status_word <= status_hold[STATUS_WIDTH-1:0];
      status_marked <= status_hold[STATUS_WIDTH];
    end
  end

  always_ff @(posedge clk_fabric or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
      status_words <= '0;
    end else begin
      status_valid <= status_carries;
      if (status_take) begin
        status_ack <= !status_ack;
      end
      if (status_carries) begin
        if (status_words != 2'd3) begin
          status_words <= status_words + 2'd1;
        end
      end
    end
  end

  // The first two words after a fabric reset and every marked word are a baseline
  assign status_baseline = status_marked || status_words != 2'd3;

endmodule
