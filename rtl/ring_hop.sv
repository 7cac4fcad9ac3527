// ----------------------------------------------------------------------
// ring_hop.sv   Ring hop register and ring-side crossing endpoint
// ----------------------------------------------------------------------

module ring_hop (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [50:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [50:0] ring_out_data,

  output logic        request,
  output logic [1:0]  access_kind,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge_seen,
  input  logic        core_reset_seen,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [2:0] KIND_BUSY    = 3'd5;
  localparam logic [2:0] KIND_ERROR   = 3'd6;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // ------------------------------------------------------------------
  // Incoming word
  // ------------------------------------------------------------------

  logic [2:0]  in_kind;
  logic [3:0]  in_hop;
  logic [11:0] in_address;
  logic [31:0] in_data;

  assign in_kind    = ring_in_data[50:48];
  assign in_hop     = ring_in_data[47:44];
  assign in_address = ring_in_data[43:32];
  assign in_data    = ring_in_data[31:0];

  logic addressed;

  assign addressed = ring_in_valid && !in_kind[2] && in_hop == 4'd0;

  // ------------------------------------------------------------------
  // Slot decisions
  // ------------------------------------------------------------------

  logic        waiting_valid;
  logic [1:0]  waiting_status;
  logic [11:0] waiting_address;
  logic [31:0] waiting_data;

  logic crossing_idle;
  logic start;
  logic refuse_busy;
  logic refuse_error;
  logic send_waiting;
  logic defer_error;

  // The crossing is idle only once the acknowledge is seen low, also after a
  // ring reset, because the core finishes whatever it has captured.
  assign crossing_idle = !request && !acknowledge_seen;

  assign start        = addressed && crossing_idle && !core_reset_seen;
  assign refuse_busy  = addressed && !crossing_idle;
  assign refuse_error = addressed && crossing_idle && core_reset_seen && !waiting_valid;
  assign send_waiting = waiting_valid && (!ring_in_valid || (addressed && crossing_idle));

  // With the core in reset and a response waiting, the waiting response takes
  // the slot and this request's error waits in its place. Answering at once
  // would hold the waiting one back for as long as a master fills every slot.
  assign defer_error = addressed && crossing_idle && core_reset_seen && waiting_valid;

  // ------------------------------------------------------------------
  // Outgoing word
  // ------------------------------------------------------------------

  logic        next_valid;
  logic [50:0] next_data;

  always_comb begin
    next_valid = ring_in_valid;
    next_data  = {in_kind, in_hop - 4'd1, in_address, in_data};

    if (refuse_busy) begin
      next_data = {KIND_BUSY, 4'd0, in_address, 32'd0};
    end else if (refuse_error) begin
      next_data = {KIND_ERROR, 4'd0, in_address, 32'd0};
    end else if (send_waiting) begin
      next_valid = 1'b1;
      next_data  = {1'b1, waiting_status, 4'd0, waiting_address, waiting_data};
    end else if (addressed) begin
      next_valid = 1'b0;
    end
  end

  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

  assign ring_out_valid = out_valid && !ring_reset;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  logic finish;

  assign finish = request && (acknowledge_seen || core_reset_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // held for the core from the request until the next access
  always_ff @(posedge ring_clk) begin
    if (start) begin
      access_kind    <= in_kind[1:0];
      access_address <= in_address;
      access_data    <= in_data;
    end
  end

  // ------------------------------------------------------------------
  // Waiting response
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting_valid <= 1'b0;
    end else if (finish || defer_error) begin
      waiting_valid <= 1'b1;
    end else if (send_waiting) begin
      waiting_valid <= 1'b0;
    end
  end

  // An acknowledge seen together with the core's reset still completes the
  // access, because the core's response registers keep their value in reset.
  always_ff @(posedge ring_clk) begin
    if (finish && acknowledge_seen) begin
      waiting_status  <= response_status;
      waiting_address <= access_address;
      waiting_data    <= response_data;
    end else if (finish) begin
      waiting_status  <= STATUS_ERROR;
      waiting_address <= access_address;
      waiting_data    <= 32'd0;
    end else if (defer_error) begin
      waiting_status  <= STATUS_ERROR;
      waiting_address <= in_address;
      waiting_data    <= 32'd0;
    end
  end

endmodule
