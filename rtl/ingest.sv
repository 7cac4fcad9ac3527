// ----------------------------------------------------------------------
// ingest.sv   Sample port, reference products and bank writes
// ----------------------------------------------------------------------

module ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [31:0] samp_tdata,
  input  logic [3:0]  samp_tdest,
  input  logic        samp_tvalid,
  input  logic        samp_tlast,
  output logic        samp_tready,

  input  logic        open,
  input  logic [7:0]  root0,
  input  logic [7:0]  root1,

  output logic        started,
  output logic        done,
  output logic        err_short,
  output logic        err_long,

  output logic [15:0] bank_we,
  output logic [7:0]  bank_waddr,
  output logic [47:0] bank_wdata
);

  localparam int          STREAMS        = 16;
  localparam logic [7:0]  SUBCARRIERS    = 8'd139;
  localparam logic [7:0]  LAST_K         = 8'd138;

  // floor(p / 139) = (p * 30175) >> 22 for every p below 2^16
  localparam logic [30:0] QUOTIENT_SCALE = 31'd30175;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    DRAIN,
    FILL
  } state_t;

  // ------------------------------------------------------------------
  // Reset copy and clock gate
  // ------------------------------------------------------------------

  logic   rst_q;
  logic   tready_q;
  state_t state;
  logic   gate_enable;
  logic   gated_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // tready_q keeps the gate open for a beat accepted just as open falls
  assign gate_enable = rst_q || state != IDLE || open || tready_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Occasion control
  // ------------------------------------------------------------------

  logic       accept;
  logic       rearm;
  logic       pipe_busy;
  logic       fill_end;
  logic [7:0] fill_k;

  assign samp_tready = tready_q && !rst_q;
  assign accept      = samp_tvalid && samp_tready;
  assign fill_end    = state == FILL && fill_k == LAST_K;

  // The port closes on the beat with TLAST, so tready_q sees the pins
  // directly rather than the port register.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      state    <= IDLE;
      tready_q <= 1'b0;
      rearm    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state    <= samp_tlast ? DRAIN : RECEIVE;
            tready_q <= !samp_tlast;
          end else begin
            tready_q <= open && !rearm;
          end

          // After an occasion the port waits to see open low, so that an
          // open still high from that occasion cannot reopen it.
          if (!open) begin
            rearm <= 1'b0;
          end
        end
        RECEIVE: begin
          if (accept && samp_tlast) begin
            state    <= DRAIN;
            tready_q <= 1'b0;
          end
        end
        DRAIN: begin
          if (!pipe_busy) begin
            state <= FILL;
          end
        end
        default: begin
          if (fill_end) begin
            state <= IDLE;
            rearm <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q || fill_end) begin
      fill_k <= '0;
    end else if (state == FILL) begin
      fill_k <= fill_k + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------

  logic        port_valid;
  logic [31:0] port_data;
  logic [3:0]  port_dest;

  always_ff @(posedge gated_clk) begin
    port_data <= samp_tdata;
    port_dest <= samp_tdest;
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // ------------------------------------------------------------------
  // Stream counts
  // ------------------------------------------------------------------

  logic [STREAMS-1:0][7:0] count;
  logic [STREAMS-1:0]      stream_full;
  logic                    beat_full;

  // Each count is read and advanced in the same cycle, so a beat of the
  // same stream in the next cycle already sees the new count.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_count
    assign stream_full[stream] = count[stream] == SUBCARRIERS;

    always_ff @(posedge gated_clk) begin
      if (rst_q || fill_end) begin
        count[stream] <= '0;
      end else if (port_valid && port_dest == 4'(stream) && !stream_full[stream]) begin
        count[stream] <= count[stream] + 8'd1;
      end
    end
  end

  assign beat_full = stream_full[port_dest];

  // ------------------------------------------------------------------
  // Beat pipeline
  // ------------------------------------------------------------------

  logic [7:1]       pipe_valid;
  logic [6:1][31:0] pipe_data;
  logic [7:1][3:0]  pipe_dest;
  logic [7:1][7:0]  pipe_k;

  always_ff @(posedge gated_clk) begin
    pipe_data <= {pipe_data[5:1], port_data};
    pipe_dest <= {pipe_dest[6:1], port_dest};
    pipe_k    <= {pipe_k[6:1], count[port_dest]};
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[6:1], port_valid && !beat_full};
    end
  end

  assign pipe_busy = port_valid || |pipe_valid;

  // ------------------------------------------------------------------
  // Reference index
  // ------------------------------------------------------------------

  logic [7:0]  triangle;
  logic [7:0]  triangle_q;
  logic [7:0]  root0_q;
  logic [7:0]  root1_q;
  logic [22:0] root_scaled0;
  logic [22:0] root_scaled1;
  logic [15:0] root_product0;
  logic [15:0] root_product1;
  logic [26:0] scaled_low0;
  logic [26:0] scaled_high0;
  logic [26:0] scaled_low1;
  logic [26:0] scaled_high1;
  logic [7:0]  quotient0;
  logic [7:0]  quotient1;
  logic [7:0]  product_low0;
  logic [7:0]  product_low1;
  logic [7:0]  ref_index0;
  logic [7:0]  ref_index1;

  ingest_triangle u_triangle (
    .k     (pipe_k[1]),
    .value (triangle)
  );

  // stage 2: k (k + 1) / 2 mod 139
  always_ff @(posedge gated_clk) begin
    triangle_q <= triangle;
  end

  // Local copies on the free clock keep the ring's wire off the products.
  // They follow ROOT one edge late. A write is refused from the second edge
  // after the first beat's, so stage 3, on the third, sees every write that
  // it saw without them.
  always_ff @(posedge clk) begin
    root0_q      <= root0;
    root1_q      <= root1;
    root_scaled0 <= 23'(root0 * QUOTIENT_SCALE);
    root_scaled1 <= 23'(root1 * QUOTIENT_SCALE);
  end

  // stage 3: times the root, and the scaled root times each half of the
  // triangle, so that the quotient's product is split over two stages
  always_ff @(posedge gated_clk) begin
    root_product0 <= root0_q * triangle_q;
    root_product1 <= root1_q * triangle_q;
    scaled_low0   <= root_scaled0 * triangle_q[3:0];
    scaled_high0  <= root_scaled0 * triangle_q[7:4];
    scaled_low1   <= root_scaled1 * triangle_q[3:0];
    scaled_high1  <= root_scaled1 * triangle_q[7:4];
  end

  // stage 4: quotient by 139, (root * 30175 * triangle) >> 22
  always_ff @(posedge gated_clk) begin
    quotient0    <= 8'(({5'd0, scaled_high0} << 4) + 32'(scaled_low0) >> 22);
    quotient1    <= 8'(({5'd0, scaled_high1} << 4) + 32'(scaled_low1) >> 22);
    product_low0 <= root_product0[7:0];
    product_low1 <= root_product1[7:0];
  end

  // stage 5: remainder, exact in eight bits because it is below 139
  always_ff @(posedge gated_clk) begin
    ref_index0 <= product_low0 - quotient0 * SUBCARRIERS;
    ref_index1 <= product_low1 - quotient1 * SUBCARRIERS;
  end

  // ------------------------------------------------------------------
  // Reference lookup
  // ------------------------------------------------------------------

  logic        [15:0] cosine0;
  logic        [15:0] sine0;
  logic        [15:0] cosine1;
  logic        [15:0] sine1;
  logic signed [15:0] ref_cos0;
  logic signed [15:0] ref_sin0;
  logic signed [15:0] ref_cos1;
  logic signed [15:0] ref_sin1;

  zc_table u_table0 (
    .index  (ref_index0),
    .cosine (cosine0),
    .sine   (sine0)
  );

  zc_table u_table1 (
    .index  (ref_index1),
    .cosine (cosine1),
    .sine   (sine1)
  );

  // stage 6
  always_ff @(posedge gated_clk) begin
    ref_cos0 <= cosine0;
    ref_sin0 <= sine0;
    ref_cos1 <= cosine1;
    ref_sin1 <= sine1;
  end

  // ------------------------------------------------------------------
  // Complex products
  // ------------------------------------------------------------------

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [31:0] i_cos0;
  logic signed [31:0] q_sin0;
  logic signed [31:0] i_sin0;
  logic signed [31:0] q_cos0;
  logic signed [31:0] i_cos1;
  logic signed [31:0] q_sin1;
  logic signed [31:0] i_sin1;
  logic signed [31:0] q_cos1;
  logic        [11:0] product_re0;
  logic        [11:0] product_im0;
  logic        [11:0] product_re1;
  logic        [11:0] product_im1;

  assign sample_i = pipe_data[6][15:0];
  assign sample_q = pipe_data[6][31:16];

  // stage 7: one multiplier per term
  always_ff @(posedge gated_clk) begin
    i_cos0 <= sample_i * ref_cos0;
    q_sin0 <= sample_q * ref_sin0;
    i_sin0 <= sample_i * ref_sin0;
    q_cos0 <= sample_q * ref_cos0;
    i_cos1 <= sample_i * ref_cos1;
    q_sin1 <= sample_q * ref_sin1;
    i_sin1 <= sample_i * ref_sin1;
    q_cos1 <= sample_q * ref_cos1;
  end

  // The sums cannot overflow 32 bits and the shifted results fit 12 bits,
  // so neither needs saturation.
  assign product_re0 = 12'((i_cos0 - q_sin0) >>> 20);
  assign product_im0 = 12'((i_sin0 + q_cos0) >>> 20);
  assign product_re1 = 12'((i_cos1 - q_sin1) >>> 20);
  assign product_im1 = 12'((i_sin1 + q_cos1) >>> 20);

  // ------------------------------------------------------------------
  // Bank write and zero fill
  // ------------------------------------------------------------------

  logic [STREAMS-1:0] fill_mask;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_fill
    assign fill_mask[stream] = count[stream] <= fill_k;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bank_we <= '0;
    end else if (state == FILL) begin
      bank_we <= fill_mask;
    end else begin
      bank_we <= pipe_valid[7] ? STREAMS'(1) << pipe_dest[7] : '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == FILL) begin
      bank_waddr <= fill_k;
      bank_wdata <= '0;
    end else begin
      bank_waddr <= pipe_k[7];
      bank_wdata <= {product_im1, product_re1, product_im0, product_re0};
    end
  end

  // ------------------------------------------------------------------
  // Status pulses
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      started   <= 1'b0;
      done      <= 1'b0;
      err_short <= 1'b0;
      err_long  <= 1'b0;
    end else begin
      started   <= state == IDLE && accept;
      done      <= fill_end;
      err_short <= fill_end && !(&stream_full);
      err_long  <= port_valid && beat_full;
    end
  end

endmodule
