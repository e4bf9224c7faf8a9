// ----------------------------------------------------------------------------
// bsd_cdc_word.sv -- held-word clock-domain crossing with acknowledge
// ----------------------------------------------------------------------------

module bsd_cdc_word #(
  parameter int WIDTH = 16
) (
  // source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  output logic             source_pending,

  // destination domain
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_data_rst_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data,
  output logic             source_in_reset
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  logic             request;
  logic [WIDTH-1:0] hold_word;
  logic             cancelled;
  logic             acknowledge_sync;
  logic             armed_sync;

  logic             acknowledge;
  logic             armed;

  bsd_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  ({armed, acknowledge}),
    .data_out ({armed_sync, acknowledge_sync})
  );

  // After a reset of either side the source stays cancelled until the
  // destination is armed again and has acknowledged the current request level,
  // so a request in flight is dropped rather than delivered late.
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      cancelled <= 1'b1;
    end else if (!armed_sync) begin
      cancelled <= 1'b1;
    end else if (acknowledge_sync == request) begin
      cancelled <= 1'b0;
    end
  end

  assign source_ready   = !cancelled && armed_sync && (request == acknowledge_sync);
  assign source_pending = !cancelled && armed_sync && (request != acknowledge_sync);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_send && source_ready) begin
      request <= !request;
    end
  end

  // The held word has no reset. A transfer may be in flight when the source
  // is reset, and the destination must still copy a stable word.
  always_ff @(posedge source_clk) begin
    if (source_rst_n && source_send && source_ready) begin
      hold_word <= source_data;
    end
  end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  logic       request_sync;
  logic       source_running;
  logic       request_level;
  logic [1:0] settle_count;
  logic       transfer;

  bsd_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  ({source_rst_n, request}),
    .data_out ({source_running, request_sync})
  );

  assign source_in_reset = !source_running;

  // The request level is taken one cycle after the source reset flag, so a
  // request that the source clears on reset is never seen before the reset.
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= request_sync;
    end
  end

  // Arming
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n || !source_running) begin
      settle_count <= 2'd0;
      armed        <= 1'b0;
    end else if (!armed) begin
      settle_count <= settle_count + 2'd1;
      armed        <= (settle_count == 2'd2);
    end
  end

  assign transfer = armed && source_running && (request_level != acknowledge);

  // While not armed the acknowledge follows the request level, which makes the
  // current level the reference for the next transfer.
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!armed || !source_running || transfer) begin
      acknowledge <= request_level;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      destination_valid <= 1'b0;
    end else begin
      destination_valid <= transfer;
    end
  end

  // The held copy has its own reset, so that a status copy can outlive a
  // reset of the handshake alone. A transfer on the edge where that reset
  // acts raises no valid, so it does not load the copy either.
  always_ff @(posedge destination_clk) begin
    if (!destination_data_rst_n) begin
      destination_data <= '0;
    end else if (transfer && destination_rst_n) begin
      destination_data <= hold_word;
    end
  end

endmodule
