module link_event_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_event
);

  logic       request;
  logic [7:0] unsent;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_seen;
  logic       idle;

  // Four-phase handshake, one for each event, so that an event raised while
  // the target is in reset is still delivered after its release and a source
  // reset never looks like an event. Events that arrive during a handshake
  // wait in a saturating count.
  sync_bit u_acknowledge_sync (
    .clk  (source_clk),
    .rst_n(source_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  assign idle = !request && !acknowledge_seen;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      unsent <= '0;
    end else if (idle && (source_event || unsent != '0)) begin
      request <= 1'b1;
      if (!source_event) begin
        unsent <= unsent - 1'b1;
      end
    end else begin
      if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
      if (source_event && unsent != '1) begin
        unsent <= unsent + 1'b1;
      end
    end
  end

  // target side
  sync_bit u_request_sync (
    .clk  (target_clk),
    .rst_n(target_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b0;
      target_event <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      target_event <= request_seen && !acknowledge;
    end
  end

endmodule
