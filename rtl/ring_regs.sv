// ----------------------------------------------------------------------
// ring_regs.sv   Core-side crossing endpoint and register file
// ----------------------------------------------------------------------

module ring_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        request_seen,
  input  logic [1:0]  access_kind,
  input  logic [11:0] access_address,
  input  logic [31:0] access_data,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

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

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [2:0] WAIT_LOW   = 3'd0;
  localparam logic [2:0] IDLE       = 3'd1;
  localparam logic [2:0] DECODE     = 3'd2;
  localparam logic [2:0] EXECUTE    = 3'd3;
  localparam logic [2:0] TABLE_READ = 3'd4;
  localparam logic [2:0] DONE       = 3'd5;

  localparam logic [1:0] PHASE_INGEST     = 2'd1;
  localparam logic [1:0] PHASE_EVALUATION = 2'd2;

  // register selects, one bit per map entry
  localparam int SEL_ID         = 0;
  localparam int SEL_CONTROL    = 1;
  localparam int SEL_ROOT       = 2;
  localparam int SEL_WINDOW     = 3;
  localparam int SEL_SNAP_SEL   = 4;
  localparam int SEL_TABLE_SEL  = 5;
  localparam int SEL_STATUS     = 6;
  localparam int SEL_DROPPED    = 7;
  localparam int SEL_SNAP_RE_LO = 8;
  localparam int SEL_SNAP_RE_HI = 9;
  localparam int SEL_SNAP_IM_LO = 10;
  localparam int SEL_SNAP_IM_HI = 11;
  localparam int SEL_TABLE      = 12;
  localparam int SELECTS        = 13;

  // ------------------------------------------------------------------
  // Captured access
  // ------------------------------------------------------------------

  logic [2:0]  state;
  logic [1:0]  read_wait;
  logic [1:0]  captured_kind;
  logic [11:0] captured_address;
  logic [31:0] captured_data;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      captured_kind    <= access_kind;
      captured_address <= access_address;
      captured_data    <= access_data;
    end
  end

  assign tbl_addr  = captured_address[7:0];
  assign tbl_wdata = captured_data;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic [SELECTS-1:0] select;
  logic               is_read;
  logic               is_write;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select[SEL_ID]         <= captured_address == 12'h000;
      select[SEL_CONTROL]    <= captured_address == 12'h001;
      select[SEL_ROOT]       <= captured_address == 12'h002;
      select[SEL_WINDOW]     <= captured_address == 12'h003;
      select[SEL_SNAP_SEL]   <= captured_address == 12'h004;
      select[SEL_TABLE_SEL]  <= captured_address == 12'h005;
      select[SEL_STATUS]     <= captured_address == 12'h008;
      select[SEL_DROPPED]    <= captured_address == 12'h009;
      select[SEL_SNAP_RE_LO] <= captured_address == 12'h00A;
      select[SEL_SNAP_RE_HI] <= captured_address == 12'h00B;
      select[SEL_SNAP_IM_LO] <= captured_address == 12'h00C;
      select[SEL_SNAP_IM_HI] <= captured_address == 12'h00D;
      select[SEL_TABLE]      <= captured_address[11:8] == 4'h1;
      is_read                <= captured_kind == 2'd0;
      is_write               <= captured_kind == 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Outcome
  // ------------------------------------------------------------------

  logic known;
  logic busy;
  logic accept;
  logic accept_write;
  logic accept_table_read;

  assign known = (is_read || is_write) && |select;

  assign busy = (select[SEL_TABLE] && phase == PHASE_EVALUATION)
             || (select[SEL_ROOT] && is_write && phase == PHASE_INGEST);

  assign accept            = state == EXECUTE && known && !busy;
  assign accept_write      = accept && is_write;
  assign accept_table_read = accept && is_read && select[SEL_TABLE];

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  // After a core reset the request may still be high from an access that the
  // ring side is about to answer with an error, so it must be seen low first.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= WAIT_LOW;
      read_wait   <= 2'd0;
      acknowledge <= 1'b0;
      tbl_we      <= 1'b0;
      tbl_re      <= 1'b0;
    end else begin
      tbl_we <= 1'b0;
      tbl_re <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (accept_table_read) begin
            state     <= TABLE_READ;
            read_wait <= 2'd0;
            tbl_re    <= 1'b1;
          end else begin
            state       <= DONE;
            acknowledge <= 1'b1;
            tbl_we      <= accept_write && select[SEL_TABLE];
          end
        end
        TABLE_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Status and counter
  // ------------------------------------------------------------------

  logic       status_short;
  logic       status_long;
  logic       status_overflow;
  logic [7:0] dropped_count;
  logic       clear_status;
  logic       clear_dropped;

  assign clear_status  = accept_write && select[SEL_STATUS];
  assign clear_dropped = accept_write && select[SEL_DROPPED];

  // An event in the cycle of its clearing write is kept, so none is lost.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_short    <= 1'b0;
      status_long     <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      status_short    <= err_short || (status_short && !(clear_status && captured_data[4]));
      status_long     <= err_long || (status_long && !(clear_status && captured_data[5]));
      status_overflow <= overflow || (status_overflow && !(clear_status && captured_data[6]));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dropped_count <= 8'd0;
    end else if (clear_dropped) begin
      dropped_count <= {7'd0, dropped};
    end else if (dropped && dropped_count != 8'hFF) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_enable      <= 1'b0;
      cfg_root0       <= 8'd0;
      cfg_root1       <= 8'd0;
      cfg_window      <= 5'd0;
      cfg_snap_stream <= 4'd0;
      cfg_snap_lane   <= 3'd0;
      cfg_table_sel   <= 3'd0;
    end else if (accept_write) begin
      if (select[SEL_CONTROL]) begin
        cfg_enable <= captured_data[0];
      end
      if (select[SEL_ROOT]) begin
        cfg_root0 <= captured_data[7:0];
        cfg_root1 <= captured_data[15:8];
      end
      if (select[SEL_WINDOW]) begin
        cfg_window <= captured_data[4:0];
      end
      if (select[SEL_SNAP_SEL]) begin
        cfg_snap_stream <= captured_data[3:0];
        cfg_snap_lane   <= captured_data[6:4];
      end
      if (select[SEL_TABLE_SEL]) begin
        cfg_table_sel <= captured_data[2:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [SELECTS-1:0][31:0] register_value;
  logic [31:0]              read_value;

  assign register_value[SEL_ID]         = {8'h45, 8'h50, 8'd1, 8'(LANES)};
  assign register_value[SEL_CONTROL]    = {31'd0, cfg_enable};
  assign register_value[SEL_ROOT]       = {16'd0, cfg_root1, cfg_root0};
  assign register_value[SEL_WINDOW]     = {27'd0, cfg_window};
  assign register_value[SEL_SNAP_SEL]   = {25'd0, cfg_snap_lane, cfg_snap_stream};
  assign register_value[SEL_TABLE_SEL]  = {29'd0, cfg_table_sel};
  assign register_value[SEL_STATUS]     = {25'd0, status_overflow, status_long, status_short, 2'd0, phase};
  assign register_value[SEL_DROPPED]    = {24'd0, dropped_count};
  assign register_value[SEL_SNAP_RE_LO] = snapshot[31:0];
  assign register_value[SEL_SNAP_RE_HI] = {28'd0, snapshot[35:32]};
  assign register_value[SEL_SNAP_IM_LO] = snapshot[67:36];
  assign register_value[SEL_SNAP_IM_HI] = {28'd0, snapshot[71:68]};
  assign register_value[SEL_TABLE]      = 32'd0;

  always_comb begin
    read_value = 32'd0;
    for (int index = 0; index < SELECTS; index++) begin
      if (select[index]) begin
        read_value = read_value | register_value[index];
      end
    end
  end

  // ------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------

  // Loaded with the acknowledge and never reset, so the ring side reads a
  // stable response even when a core reset follows the acknowledge.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !accept_table_read) begin
      if (!known) begin
        response_status <= STATUS_ERROR;
        response_data   <= 32'd0;
      end else if (busy) begin
        response_status <= STATUS_BUSY;
        response_data   <= 32'd0;
      end else if (is_write) begin
        response_status <= STATUS_OK;
        response_data   <= captured_data;
      end else begin
        response_status <= STATUS_OK;
        response_data   <= read_value;
      end
    end else if (state == TABLE_READ && read_wait == 2'd2) begin
      response_status <= STATUS_OK;
      response_data   <= tbl_rdata;
    end
  end

endmodule
