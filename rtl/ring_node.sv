// ----------------------------------------------------------------------
// ring_node.sv   Register ring node, clock crossing and registers
// ----------------------------------------------------------------------

module ring_node #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [50:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [50:0] ring_out_data,

  input  logic        clk,
  input  logic        rst,
  output logic        cfg_enable,
  output logic [7:0]  cfg_root0,
  output logic [7:0]  cfg_root1,
  output logic [4:0]  cfg_window,
  output logic [2:0]  cfg_snap_lane,
  output logic [3:0]  cfg_snap_stream,
  output logic [2:0]  cfg_table_sel,

  output logic        tbl_we,
  output logic        tbl_re,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,

  input  logic [1:0]  phase,
  input  logic        err_short,
  input  logic        err_long,
  input  logic        overflow,
  input  logic        dropped,
  input  logic [71:0] snapshot
);

  // ------------------------------------------------------------------
  // Reset copies
  // ------------------------------------------------------------------

  logic ring_reset;
  logic core_reset;

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // ------------------------------------------------------------------
  // Crossing signals
  // ------------------------------------------------------------------

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_reset_seen;

  logic [1:0]  access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_bit u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // ------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------

  ring_hop u_hop (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .access_kind      (access_kind),
    .access_address   (access_address),
    .access_data      (access_data),
    .acknowledge_seen (acknowledge_seen),
    .core_reset_seen  (core_reset_seen),
    .response_status  (response_status),
    .response_data    (response_data)
  );

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  ring_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .core_reset      (core_reset),
    .request_seen    (request_seen),
    .access_kind     (access_kind),
    .access_address  (access_address),
    .access_data     (access_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .cfg_enable      (cfg_enable),
    .cfg_root0       (cfg_root0),
    .cfg_root1       (cfg_root1),
    .cfg_window      (cfg_window),
    .cfg_snap_lane   (cfg_snap_lane),
    .cfg_snap_stream (cfg_snap_stream),
    .cfg_table_sel   (cfg_table_sel),
    .tbl_we          (tbl_we),
    .tbl_re          (tbl_re),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .phase           (phase),
    .err_short       (err_short),
    .err_long        (err_long),
    .overflow        (overflow),
    .dropped         (dropped),
    .snapshot        (snapshot)
  );

endmodule
