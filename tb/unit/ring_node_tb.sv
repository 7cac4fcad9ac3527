// ----------------------------------------------------------------------
// ring_node_tb.sv   Unit testbench of the register ring node
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ring_node_tb;

  localparam int LANES = 4;
  localparam int ITEMS = 16384;

  localparam logic [2:0] KIND_READ  = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_OK    = 3'd4;
  localparam logic [2:0] KIND_BUSY  = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;

  localparam logic [2:0] ALLOW_OK    = 3'b001;
  localparam logic [2:0] ALLOW_BUSY  = 3'b010;
  localparam logic [2:0] ALLOW_ERROR = 3'b100;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h001;
  localparam logic [11:0] ADDR_ROOT       = 12'h002;
  localparam logic [11:0] ADDR_WINDOW     = 12'h003;
  localparam logic [11:0] ADDR_SNAP_SEL   = 12'h004;
  localparam logic [11:0] ADDR_TABLE_SEL  = 12'h005;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_DROPPED    = 12'h009;
  localparam logic [11:0] ADDR_SNAP_RE_LO = 12'h00A;
  localparam logic [11:0] ADDR_SNAP_RE_HI = 12'h00B;
  localparam logic [11:0] ADDR_SNAP_IM_LO = 12'h00C;
  localparam logic [11:0] ADDR_SNAP_IM_HI = 12'h00D;
  localparam logic [11:0] ADDR_TABLE      = 12'h100;

  localparam logic [31:0] ID_VALUE = {8'h45, 8'h50, 8'd1, 8'(LANES)};

  // A busy answer may still come one slot after the waiting response has left,
  // and an immediate error up to three ring edges after rst_n rises.
  localparam int BUSY_WINDOW = 1;
  localparam int CORE_GUARD  = 3;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  int   offset_ps;
  int   drift_ps;
  int   seed;
  bit   verbose;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // A small change of every ring_clk period moves its phase through the clk
  // period, so the synchronizers sample at every position.
  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("offset_ps=%d", offset_ps)) begin
      offset_ps = 300;
    end
    if (!$value$plusargs("drift_ps=%d", drift_ps)) begin
      drift_ps = 7;
    end
    #(real'(offset_ps) / 1000.0);
    forever begin
      #5 ring_clk = 1'b1;
      #(5.0 + real'(drift_ps) / 1000.0) ring_clk = 1'b0;
    end
  end

  logic core_rst_n_sync;
  logic core_rst;
  logic ring_rst_n_sync;
  logic ring_rst;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_root u_core_reset_root (
    .clk        (clk),
    .rst_n_sync (core_rst_n_sync),
    .rst        (core_rst)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (ring_rst_n_sync)
  );

  reset_root u_ring_reset_root (
    .clk        (ring_clk),
    .rst_n_sync (ring_rst_n_sync),
    .rst        (ring_rst)
  );

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic        ring_in_valid;
  logic [50:0] ring_in_data;
  logic        ring_out_valid;
  logic [50:0] ring_out_data;

  logic        cfg_enable;
  logic [7:0]  cfg_root0;
  logic [7:0]  cfg_root1;
  logic [4:0]  cfg_window;
  logic [2:0]  cfg_snap_lane;
  logic [3:0]  cfg_snap_stream;
  logic [2:0]  cfg_table_sel;

  logic        tbl_we;
  logic        tbl_re;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;

  logic [1:0]  phase;
  logic        err_short;
  logic        err_long;
  logic        overflow;
  logic        dropped;
  logic [71:0] snapshot;

  ring_node #(
    .LANES (LANES)
  ) dut (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst             (core_rst),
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

  // ------------------------------------------------------------------
  // Twiddle tables
  // ------------------------------------------------------------------

  logic [31:0] table_memory [LANES][256];
  logic        read_stage1;
  logic        read_stage2;
  logic [31:0] read_data1;
  logic [31:0] read_data2;
  logic        tbl_we_before;
  logic        tbl_re_before;
  int          table_writes;
  int          table_reads;
  int          core_rst_edges;
  logic        core_rst_seen;

  assign core_rst_seen = core_rst_edges >= 3;

  // anything but the second cycle after tbl_re reads as garbage
  assign tbl_rdata = read_stage2 ? read_data2 : 32'hDEAD_BEEF;

  // judged only once the core reset has acted, after a random start
  always @(posedge clk) begin
    if (tbl_we && core_rst_seen) begin
      if (phase == 2'd2) begin
        $error("table written during evaluation");
      end
      if (tbl_we_before || tbl_re) begin
        $error("tbl_we longer than one cycle or together with tbl_re");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        table_memory[lane][tbl_addr] = tbl_wdata;
      end
      table_writes++;
    end

    if (tbl_re && core_rst_seen) begin
      if (phase == 2'd2) begin
        $error("table read during evaluation");
      end
      if (tbl_re_before) begin
        $error("tbl_re longer than one cycle");
      end
      table_reads++;
    end

    read_stage2 <= read_stage1;
    read_data2  <= read_data1;
    read_stage1 <= tbl_re;
    read_data1  <= int'(cfg_table_sel) < LANES ? table_memory[int'(cfg_table_sel)][tbl_addr] : 32'd0;
    tbl_we_before <= tbl_we;
    tbl_re_before <= tbl_re;
    if (core_rst_seen && $isunknown({tbl_we, tbl_re})) begin
      $error("table strobes unknown after core reset");
    end
    if (core_rst && core_rst_edges < 3) begin
      core_rst_edges++;
    end
  end

  // ------------------------------------------------------------------
  // Ring master state
  // ------------------------------------------------------------------

  logic [50:0] item_word      [ITEMS];
  logic [2:0]  item_allow     [ITEMS];
  bit          item_check     [ITEMS];
  logic [31:0] item_expect    [ITEMS];
  int          item_slot      [ITEMS];
  bit          item_entered   [ITEMS];
  int          item_responses [ITEMS];
  logic [2:0]  response_kind  [ITEMS];
  int          response_slot  [ITEMS];
  int          item_count;

  int send_queue  [$];
  int send_target [$];

  int slot;
  int release_edges;
  int fall_edges;
  int epoch;
  int pending;
  int last_delivery;
  int core_guard;

  int driven_id;
  int sampled_id;
  int sampled_epoch;
  int sampled_release;
  int sampled_slot;
  bit sampled_known;

  int count_forwarded;
  int count_entered;
  int count_busy;
  int count_error;
  int count_discarded;

  function automatic bit is_addressed(input logic [50:0] word);
    return !word[50] && word[47:44] == 4'd0;
  endfunction

  function automatic int new_item(input logic [2:0] kind, input logic [3:0] hop,
                                  input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] allow, input bit check,
                                  input logic [31:0] expect_value);
    int id;
    id = item_count;
    item_count++;
    if (item_count >= ITEMS) begin
      $error("item table full");
    end
    item_word[id]      = {kind, hop, address, data};
    item_allow[id]     = allow;
    item_check[id]     = check;
    item_expect[id]    = expect_value;
    item_slot[id]      = -1;
    item_entered[id]   = 1'b0;
    item_responses[id] = 0;
    return id;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  function automatic bit response_fits(input int id, input logic [50:0] out);
    logic [2:0] kind;
    kind = out[50:48];
    if (out[43:32] != item_word[id][43:32]) begin
      return 1'b0;
    end
    case (kind)
      KIND_OK: begin
        if (!item_allow[id][0]) begin
          return 1'b0;
        end
        if (item_word[id][50:48] == KIND_WRITE) begin
          return out[31:0] == item_word[id][31:0];
        end
        return !item_check[id] || out[31:0] == item_expect[id];
      end
      KIND_BUSY:  return item_allow[id][1] && out[31:0] == 32'd0;
      KIND_ERROR: return item_allow[id][2] && out[31:0] == 32'd0;
      default:    return 1'b0;
    endcase
  endfunction

  function automatic void record(input int id, input logic [50:0] out, input int at_slot);
    item_responses[id]++;
    response_kind[id] = out[50:48];
    response_slot[id] = at_slot;
  endfunction

  function automatic void enter(input int id, input int at_slot);
    if (at_slot <= core_guard) begin
      item_allow[id] = item_allow[id] | ALLOW_ERROR;
    end
    item_entered[id] = 1'b1;
    pending = id;
    count_entered++;
  endfunction

  function automatic void deliver(input logic [50:0] out, input int at_slot);
    if (pending < 0) begin
      $error("response %h with nothing outstanding, slot %0d", out, at_slot);
      return;
    end
    if (!response_fits(pending, out)) begin
      $error("response %h does not fit request %0d (%h, allowed %b)", out, pending,
             item_word[pending], item_allow[pending]);
    end
    record(pending, out, at_slot);
    pending = -1;
    last_delivery = at_slot;
  endfunction

  // only busy and error responses come in the request's own slot
  function automatic void immediate(input int id, input logic [50:0] out, input int at_slot);
    if ((out[50:48] != KIND_BUSY && out[50:48] != KIND_ERROR)
        || out[43:32] != item_word[id][43:32] || out[31:0] != 32'd0) begin
      $error("immediate response %h does not fit request %h", out, item_word[id]);
    end
    if (out[50:48] == KIND_BUSY) begin
      if (pending < 0 && at_slot > last_delivery + BUSY_WINDOW) begin
        $error("busy at slot %0d with the crossing idle since slot %0d", at_slot, last_delivery);
      end
      count_busy++;
    end else if (at_slot > core_guard) begin
      $error("immediate error at slot %0d outside a core reset", at_slot);
    end else begin
      count_error++;
    end
    record(id, out, at_slot);
  endfunction

  // judge the node's word for the word it sampled at one edge
  function automatic void observe(input int id, input int at_release, input int at_slot,
                                  input logic out_valid, input logic [50:0] out);
    logic [50:0] word;
    bit          pending_fits;
    bit          own_busy;

    if (at_release < 7) begin
      if (out_valid) begin
        $error("word sampled at edge %0d after ring reset was handled", at_release);
      end
      if (id >= 0) begin
        count_discarded++;
      end
      return;
    end

    if (id < 0) begin
      if (out_valid) begin
        deliver(out, at_slot);
      end
      return;
    end

    word = item_word[id];
    item_slot[id] = at_slot;

    if (!is_addressed(word)) begin
      if (!out_valid || out != {word[50:48], word[47:44] - 4'd1, word[43:0]}) begin
        $error("word %h not forwarded: valid %b word %h", word, out_valid, out);
      end
      count_forwarded++;
      return;
    end

    if (!out_valid) begin
      if (pending >= 0) begin
        $error("free slot for request %0d while request %0d waits", id, pending);
      end
      enter(id, at_slot);
      return;
    end

    if (!out[50] || out[50:48] == 3'd7 || out[47:44] != 4'd0) begin
      $error("word %h in the slot of request %h", out, word);
      return;
    end

    if (pending < 0) begin
      immediate(id, out, at_slot);
      return;
    end

    pending_fits = response_fits(pending, out);
    own_busy = out[50:48] == KIND_BUSY && out[43:32] == word[43:32] && out[31:0] == 32'd0;
    if (pending_fits && own_busy) begin
      $error("bench cannot tell busy of request %0d from that of request %0d", id, pending);
    end else if (own_busy) begin
      immediate(id, out, at_slot);
    end else begin
      deliver(out, at_slot);
      enter(id, at_slot);
    end
  endfunction

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  always @(posedge ring_clk) begin
    int          next_id;
    logic [50:0] filler;

    slot++;
    if (ring_rst_n) begin
      release_edges++;
      fall_edges = 0;
    end else begin
      release_edges = 0;
      fall_edges++;
    end

    // the reset copy reaches the node on the fourth edge after the fall
    if (fall_edges >= 5 && ring_out_valid !== 1'b0) begin
      $error("ring_out_valid not low at edge %0d of a ring reset", fall_edges);
    end
    if (release_edges >= 7 && $isunknown(ring_out_valid)) begin
      $error("ring_out_valid unknown");
    end
    if (!rst_n) begin
      core_guard = slot + CORE_GUARD;
    end

    if (verbose) begin
      $display("slot %0d word %0d out %b %h pending %0d", sampled_slot, sampled_id, ring_out_valid,
               ring_out_data, pending);
    end
    if (sampled_known && ring_rst_n && sampled_epoch == epoch) begin
      observe(sampled_id, sampled_release, sampled_slot, ring_out_valid, ring_out_data);
    end

    sampled_known   = 1'b1;
    sampled_id      = driven_id;
    sampled_epoch   = epoch;
    sampled_release = release_edges;
    sampled_slot    = slot;

    next_id = -1;
    if (send_queue.size() > 0) begin
      if (send_target[0] < 0 || send_target[0] == slot + 1) begin
        next_id = send_queue.pop_front();
        void'(send_target.pop_front());
      end else if (send_target[0] <= slot) begin
        $error("send slot %0d missed", send_target[0]);
      end
    end
    driven_id = next_id;

    filler = 51'({$urandom, $urandom});
    ring_in_valid <= next_id >= 0;
    ring_in_data  <= next_id >= 0 ? item_word[next_id] : filler;
  end

  // ------------------------------------------------------------------
  // Bench tasks
  // ------------------------------------------------------------------

  logic        model_enable;
  logic [15:0] model_root;
  logic [4:0]  model_window;
  logic [6:0]  model_snap_sel;
  logic [2:0]  model_table_sel;

  task automatic clear_model();
    model_enable    = 1'b0;
    model_root      = 16'd0;
    model_window    = 5'd0;
    model_snap_sel  = 7'd0;
    model_table_sel = 3'd0;
  endtask

  task automatic check_config();
    if (cfg_enable !== model_enable || {cfg_root1, cfg_root0} !== model_root
        || cfg_window !== model_window || {cfg_snap_lane, cfg_snap_stream} !== model_snap_sel
        || cfg_table_sel !== model_table_sel) begin
      $error("configuration outputs %b %h %h %h %h, expected %b %h %h %h %h",
             cfg_enable, {cfg_root1, cfg_root0}, cfg_window, {cfg_snap_lane, cfg_snap_stream},
             cfg_table_sel, model_enable, model_root, model_window, model_snap_sel, model_table_sel);
    end
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_slot(input int target);
    while (slot < target) begin
      ring_edge();
    end
  endtask

  task automatic send(input int id, input int target);
    send_queue.push_back(id);
    send_target.push_back(target);
  endtask

  task automatic wait_response(input int id);
    for (int cycle = 0; cycle < 200 && item_responses[id] == 0; cycle++) begin
      ring_edge();
    end
    if (item_responses[id] == 0) begin
      $error("no response to request %0d (%h)", id, item_word[id]);
    end
  endtask

  // wait until the ring is quiet and every request is answered
  task automatic drain();
    while (send_queue.size() > 0) begin
      ring_edge();
    end
    for (int cycle = 0; cycle < 100; cycle++) begin
      if (driven_id < 0 && sampled_id < 0 && pending < 0) begin
        break;
      end
      ring_edge();
    end
    repeat (4) ring_edge();
    if (pending >= 0) begin
      $error("request %0d still waits", pending);
    end
  endtask

  task automatic access(input logic [2:0] kind, input logic [11:0] address, input logic [31:0] data,
                        input logic [2:0] allow, input bit check, input logic [31:0] expect_value,
                        output int id);
    id = new_item(kind, 4'd0, address, data, allow, check, expect_value);
    send(id, -1);
    wait_response(id);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    int id;
    access(KIND_READ, address, 32'd0, ALLOW_OK, 1'b1, value, id);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value);
    int id;
    access(KIND_WRITE, address, value, ALLOW_OK, 1'b0, 32'd0, id);
  endtask

  task automatic expect_outcome(input logic [2:0] kind, input logic [11:0] address,
                                input logic [31:0] data, input logic [2:0] outcome);
    int id;
    logic [2:0] allow;
    allow = outcome == KIND_BUSY ? ALLOW_BUSY : ALLOW_ERROR;
    access(kind, address, data, allow, 1'b0, 32'd0, id);
  endtask

  task automatic set_phase(input logic [1:0] value);
    @(posedge clk);
    phase <= value;
    @(posedge clk);
  endtask

  task automatic pulse(input int which, input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      case (which)
        0:       err_short <= 1'b1;
        1:       err_long  <= 1'b1;
        2:       overflow  <= 1'b1;
        default: dropped   <= 1'b1;
      endcase
      @(posedge clk);
      err_short <= 1'b0;
      err_long  <= 1'b0;
      overflow  <= 1'b0;
      dropped   <= 1'b0;
    end
    @(posedge clk);
  endtask

  // Fall two nanoseconds after a ring edge, so the edge count is exact. Words
  // keep coming when nothing else is queued, to show the output going quiet.
  task automatic ring_reset_assert();
    #1;
    ring_rst_n = 1'b0;
    epoch++;
    pending = -1;
    for (int index = 0; index < 8 && send_queue.size() == index; index++) begin
      send(new_item(3'($urandom_range(4, 7)), 4'($urandom), 12'($urandom), $urandom, 3'b000,
                    1'b0, 32'd0), -1);
    end
  endtask

  // returns the slot of the last ring edge before release
  task automatic ring_reset_release(output int release_slot);
    ring_edge();
    #1;
    ring_rst_n   = 1'b1;
    release_slot = slot;
  endtask

  // assert a quarter period after a clk edge, to keep the edge count exact
  task automatic core_reset_assert();
    @(posedge clk);
    #0.25;
    rst_n = 1'b0;
    if (pending >= 0) begin
      item_allow[pending] = item_allow[pending] | ALLOW_ERROR;
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    clear_model();
  endtask

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [71:0] snap;

    expect_read(ADDR_ID, ID_VALUE);
    expect_write(ADDR_ID, 32'h1234_5678);
    expect_read(ADDR_ID, ID_VALUE);

    // read-write registers, unlisted bits zero
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    model_enable = 1'b1;
    expect_write(ADDR_ROOT, 32'hFFFF_FFFF);
    model_root = 16'hFFFF;
    expect_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    model_window = 5'h1F;
    expect_write(ADDR_SNAP_SEL, 32'hFFFF_FFFF);
    model_snap_sel = 7'h7F;
    expect_write(ADDR_TABLE_SEL, 32'hFFFF_FFFF);
    model_table_sel = 3'h7;
    check_config();
    expect_read(ADDR_CONTROL, 32'h0000_0001);
    expect_read(ADDR_ROOT, 32'h0000_FFFF);
    expect_read(ADDR_WINDOW, 32'h0000_001F);
    expect_read(ADDR_SNAP_SEL, 32'h0000_007F);
    expect_read(ADDR_TABLE_SEL, 32'h0000_0007);

    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      expect_write(ADDR_CONTROL, value);
      model_enable = value[0];
      value = $urandom;
      expect_write(ADDR_ROOT, value);
      model_root = value[15:0];
      value = $urandom;
      expect_write(ADDR_WINDOW, value);
      model_window = value[4:0];
      value = $urandom;
      expect_write(ADDR_SNAP_SEL, value);
      model_snap_sel = value[6:0];
      value = $urandom;
      expect_write(ADDR_TABLE_SEL, value);
      model_table_sel = value[2:0];
      check_config();
      expect_read(ADDR_CONTROL, {31'd0, model_enable});
      expect_read(ADDR_ROOT, {16'd0, model_root});
      expect_read(ADDR_WINDOW, {27'd0, model_window});
      expect_read(ADDR_SNAP_SEL, {25'd0, model_snap_sel});
      expect_read(ADDR_TABLE_SEL, {29'd0, model_table_sel});
    end

    // snapshot
    for (int round = 0; round < 3; round++) begin
      snap = 72'({$urandom, $urandom, $urandom});
      snapshot = snap;
      expect_read(ADDR_SNAP_RE_LO, snap[31:0]);
      expect_read(ADDR_SNAP_RE_HI, {28'd0, snap[35:32]});
      expect_read(ADDR_SNAP_IM_LO, snap[67:36]);
      expect_read(ADDR_SNAP_IM_HI, {28'd0, snap[71:68]});
    end
    expect_write(ADDR_SNAP_RE_LO, 32'hFFFF_FFFF);
    expect_write(ADDR_SNAP_IM_HI, 32'hFFFF_FFFF);
    expect_read(ADDR_SNAP_RE_LO, snap[31:0]);
    expect_read(ADDR_SNAP_IM_HI, {28'd0, snap[71:68]});

    // phase and sticky flags
    for (int value_phase = 0; value_phase < 3; value_phase++) begin
      set_phase(2'(value_phase));
      expect_read(ADDR_STATUS, 32'(value_phase));
    end
    set_phase(2'd0);
    pulse(0, 1);
    expect_read(ADDR_STATUS, 32'h10);
    pulse(1, 2);
    expect_read(ADDR_STATUS, 32'h30);
    pulse(2, 1);
    expect_read(ADDR_STATUS, 32'h70);
    expect_write(ADDR_STATUS, 32'h0000_0020);
    expect_read(ADDR_STATUS, 32'h50);
    expect_write(ADDR_STATUS, 32'hFFFF_FF8F);
    expect_read(ADDR_STATUS, 32'h50);
    set_phase(2'd1);
    expect_read(ADDR_STATUS, 32'h51);
    expect_write(ADDR_STATUS, 32'h0000_0050);
    expect_read(ADDR_STATUS, 32'h01);
    set_phase(2'd0);
    pulse(1, 1);
    expect_write(ADDR_STATUS, 32'h0000_0010);
    expect_read(ADDR_STATUS, 32'h20);
    expect_write(ADDR_STATUS, 32'h0000_0070);
    expect_read(ADDR_STATUS, 32'h00);

    // dropped count
    expect_read(ADDR_DROPPED, 32'd0);
    pulse(3, 5);
    expect_read(ADDR_DROPPED, 32'd5);
    pulse(3, 249);
    expect_read(ADDR_DROPPED, 32'd254);
    pulse(3, 1);
    expect_read(ADDR_DROPPED, 32'd255);
    pulse(3, 40);
    expect_read(ADDR_DROPPED, 32'd255);
    expect_write(ADDR_DROPPED, 32'h0000_0000);
    expect_read(ADDR_DROPPED, 32'd0);
    pulse(3, 3);
    expect_write(ADDR_DROPPED, 32'hDEAD_0003);
    expect_read(ADDR_DROPPED, 32'd0);
    check_config();
    drain();
  endtask

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------

  task automatic read_table(input int lane, input int entry);
    logic [31:0] value;
    value = lane < LANES ? table_memory[lane][entry] : 32'd0;
    expect_read(ADDR_TABLE + 12'(entry), value);
  endtask

  task automatic test_tables();
    int writes;
    int reads;
    int entries [4];
    logic [31:0] value;

    entries = '{0, 1, 127, 255};
    for (int lane = 0; lane < 8; lane++) begin
      expect_write(ADDR_TABLE_SEL, 32'(lane));
      model_table_sel = 3'(lane);
      reads = table_reads;
      foreach (entries[index]) begin
        read_table(lane, entries[index]);
      end
      if (table_reads - reads != 4) begin
        $error("%0d table reads for 4 accesses", table_reads - reads);
      end
    end

    foreach (entries[index]) begin
      writes = table_writes;
      value = $urandom;
      expect_write(ADDR_TABLE + 12'(entries[index]), value);
      if (table_writes != writes + 1) begin
        $error("%0d table writes for one access", table_writes - writes);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (table_memory[lane][entries[index]] != value) begin
          $error("lane %0d entry %0d holds %h, written %h", lane, entries[index],
                 table_memory[lane][entries[index]], value);
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      expect_write(ADDR_TABLE_SEL, 32'(lane));
      model_table_sel = 3'(lane);
      foreach (entries[index]) begin
        read_table(lane, entries[index]);
      end
    end
    check_config();
    drain();
  endtask

  // ------------------------------------------------------------------
  // Busy and error outcomes
  // ------------------------------------------------------------------

  task automatic test_outcomes();
    logic [11:0] outside [10];

    expect_write(ADDR_ROOT, 32'h0000_3A17);
    model_root = 16'h3A17;
    expect_write(ADDR_TABLE_SEL, 32'd2);
    model_table_sel = 3'd2;

    // ingest
    set_phase(2'd1);
    expect_outcome(KIND_WRITE, ADDR_ROOT, 32'h0000_5555, KIND_BUSY);
    check_config();
    expect_read(ADDR_ROOT, 32'h0000_3A17);
    expect_write(ADDR_TABLE + 12'h042, 32'hC0DE_0042);
    read_table(2, 'h42);
    expect_write(ADDR_WINDOW, 32'd9);
    model_window = 5'd9;

    // evaluation
    set_phase(2'd2);
    expect_outcome(KIND_WRITE, ADDR_TABLE + 12'h042, 32'h0BAD_0042, KIND_BUSY);
    expect_outcome(KIND_READ, ADDR_TABLE + 12'h042, 32'd0, KIND_BUSY);
    expect_outcome(KIND_WRITE, ADDR_TABLE + 12'h0FF, 32'h0BAD_00FF, KIND_BUSY);
    expect_write(ADDR_ROOT, 32'h0000_4B28);
    model_root = 16'h4B28;
    expect_read(ADDR_ROOT, 32'h0000_4B28);
    expect_read(ADDR_STATUS, 32'h2);

    set_phase(2'd0);
    read_table(2, 'h42);
    check_config();

    // addresses outside the map and unknown kinds
    outside = '{12'h006, 12'h007, 12'h00E, 12'h00F, 12'h010, 12'h0FF, 12'h200, 12'h2FF, 12'h800,
                12'hFFF};
    foreach (outside[index]) begin
      expect_outcome(KIND_READ, outside[index], 32'd0, KIND_ERROR);
      expect_outcome(KIND_WRITE, outside[index], 32'hFFFF_FFFF, KIND_ERROR);
    end
    expect_outcome(3'd2, ADDR_CONTROL, 32'hFFFF_FFFF, KIND_ERROR);
    expect_outcome(3'd3, ADDR_ROOT, 32'hFFFF_FFFF, KIND_ERROR);
    expect_outcome(3'd2, ADDR_TABLE + 12'h010, 32'hFFFF_FFFF, KIND_ERROR);
    expect_outcome(3'd3, ADDR_TABLE + 12'h011, 32'hFFFF_FFFF, KIND_ERROR);
    check_config();
    drain();
  endtask

  // ------------------------------------------------------------------
  // Traffic patterns
  // ------------------------------------------------------------------

  task automatic test_forwarding();
    int id;
    int start;

    start = slot + 4;
    for (int index = 0; index < 64; index++) begin
      logic [2:0] kind;
      logic [3:0] hop;
      kind = 3'($urandom_range(0, 7));
      hop  = 4'($urandom_range(0, 15));
      if (!kind[2] && hop == 4'd0) begin
        hop = 4'd1;
      end
      id = new_item(kind, hop, 12'($urandom), $urandom, 3'b000, 1'b0, 32'd0);
      send(id, start + index + index / 4);
    end
    drain();
  endtask

  // one write in each of twelve consecutive slots
  task automatic test_back_to_back(input logic [11:0] address);
    int ids [12];
    int start;
    int entered;
    logic [31:0] last_value;
    string pattern;

    start = slot + 4;
    foreach (ids[index]) begin
      ids[index] = new_item(KIND_WRITE, 4'd0, address, 32'h0000_0010 + 32'(index),
                            ALLOW_OK, 1'b0, 32'd0);
      send(ids[index], start + index);
    end
    drain();

    entered = 0;
    pattern = "";
    foreach (ids[index]) begin
      if (item_entered[ids[index]]) begin
        entered++;
        last_value = item_word[ids[index]][31:0];
        pattern = {pattern, "E"};
      end else begin
        pattern = {pattern, "b"};
      end
    end
    $display("back to back at %h: %s", address, pattern);
    if (entered < 2 || !item_entered[ids[0]]) begin
      $error("back-to-back requests made no progress: %s", pattern);
    end
    if (address == ADDR_WINDOW) begin
      model_window = last_value[4:0];
      expect_read(ADDR_WINDOW, {27'd0, model_window});
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (table_memory[lane][address[7:0]] != last_value) begin
          $error("table entry %h holds %h, expected %h", address, table_memory[lane][address[7:0]],
                 last_value);
        end
      end
    end
    drain();
  endtask

  // a write followed by polls in every slot
  task automatic test_poll_flood(input logic [11:0] address);
    int write_id;
    int start;
    int poll_id;
    int first_slot;
    int polls_entered;

    start = slot + 4;
    write_id = new_item(KIND_WRITE, 4'd0, address, 32'h0000_0001, ALLOW_OK, 1'b0, 32'd0);
    send(write_id, start);
    for (int index = 1; index <= 40; index++) begin
      poll_id = new_item(KIND_READ, 4'd0, ADDR_ID, 32'd0, ALLOW_OK, 1'b1, ID_VALUE);
      send(poll_id, start + index);
      if (index == 1) begin
        first_slot = poll_id;
      end
    end
    drain();

    if (response_slot[write_id] > start + 8) begin
      $error("write answered only in slot %0d, sent in slot %0d", response_slot[write_id], start);
    end
    polls_entered = 0;
    for (int id = first_slot; id <= poll_id; id++) begin
      polls_entered += int'(item_entered[id]);
    end
    $display("poll flood at %h: answered after %0d slots, %0d of 40 polls entered", address,
             response_slot[write_id] - start, polls_entered);
    if (address == ADDR_CONTROL) begin
      model_enable = 1'b1;
    end
    check_config();
  endtask

  task automatic test_random_traffic(input int slots);
    int id;
    int start;
    int choice;
    logic [11:0] address;
    logic [2:0] kind;

    start = slot + 4;
    for (int index = 0; index < slots; index++) begin
      choice = $urandom_range(0, 99);
      if (choice < 25) begin
        continue;
      end else if (choice < 50) begin
        kind = 3'($urandom_range(0, 7));
        id = new_item(kind, kind[2] ? 4'($urandom) : 4'($urandom_range(1, 15)), 12'($urandom),
                      $urandom, 3'b000, 1'b0, 32'd0);
      end else if (choice < 75) begin
        id = new_item(KIND_READ, 4'd0, ADDR_ID, $urandom, ALLOW_OK, 1'b1, ID_VALUE);
      end else if (choice < 88) begin
        id = new_item(KIND_WRITE, 4'd0, ADDR_SNAP_RE_LO, $urandom, ALLOW_OK, 1'b0, 32'd0);
      end else if (choice < 94) begin
        address = 12'($urandom_range(16'h010, 16'h0FF));
        id = new_item(KIND_READ, 4'd0, address, $urandom, ALLOW_ERROR, 1'b0, 32'd0);
      end else begin
        kind = 3'($urandom_range(2, 3));
        id = new_item(kind, 4'd0, ADDR_ID, $urandom, ALLOW_ERROR, 1'b0, 32'd0);
      end
      send(id, start + index);
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The word one slot before the first accepted slot must be discarded, and a
  // request in the first accepted slot must enter.
  task automatic check_first_slot(input int release_slot, input logic [11:0] address,
                                  input logic [31:0] expect_value, input bit early_forward);
    int early;
    int first;

    if (early_forward) begin
      early = new_item(KIND_OK, 4'd5, ADDR_WINDOW, 32'h0000_0015, 3'b000, 1'b0, 32'd0);
    end else begin
      early = new_item(KIND_WRITE, 4'd0, ADDR_WINDOW, 32'h0000_0015, ALLOW_OK, 1'b0, 32'd0);
    end
    send(early, release_slot + 6);
    first = new_item(KIND_READ, 4'd0, address, 32'd0, ALLOW_OK, 1'b1, expect_value);
    send(first, release_slot + 7);
    wait_response(first);
    drain();
  endtask

  task automatic test_ring_reset_sweep();
    int id;
    int sample;
    int release_slot;
    logic [15:0] new_root;

    for (int delay = -6; delay <= 9; delay++) begin
      new_root = 16'($urandom);
      sample = slot + 10;
      id = new_item(KIND_WRITE, 4'd0, ADDR_ROOT, {16'd0, new_root}, ALLOW_OK, 1'b0, 32'd0);
      send(id, sample);
      wait_slot(sample + delay);
      ring_reset_assert();
      repeat (8) ring_edge();
      ring_reset_release(release_slot);

      // words sampled up to the fourth edge after the fall still count
      if (delay >= -4) begin
        model_root = new_root;
      end
      check_first_slot(release_slot, ADDR_ROOT, {16'd0, model_root}, delay[0]);
      check_config();
    end
    expect_read(ADDR_WINDOW, {27'd0, model_window});
  endtask

  task automatic test_core_reset_sweep();
    int id;
    int sample;
    int poll_id;
    int first_poll;
    int entered_slot;
    int release_slot;
    int ok_count;
    int error_count;
    int latest_entry;
    int entry;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit is_write;
    bit flood;

    ok_count = 0;
    error_count = 0;
    latest_entry = 0;
    expect_write(ADDR_TABLE_SEL, 32'd0);
    model_table_sel = 3'd0;
    for (int delay = -12; delay <= 90; delay++) begin
      expect_write(ADDR_CONTROL, 32'd1);
      model_enable = 1'b1;
      drain();

      entry = $urandom_range(0, 255);
      is_write = delay[0];
      old_value = table_memory[0][entry];
      new_value = $urandom;
      sample = slot + 3;
      if (is_write) begin
        id = new_item(KIND_WRITE, 4'd0, ADDR_TABLE + 12'(entry), new_value, ALLOW_OK, 1'b0,
                      32'd0);
      end else begin
        id = new_item(KIND_READ, 4'd0, ADDR_TABLE + 12'(entry), 32'd0, ALLOW_OK, 1'b1,
                      old_value);
      end
      item_allow[id] = item_allow[id] | ALLOW_ERROR;
      send(id, sample);

      // Polls fill every slot through the reset in half of the runs, and start
      // at its release in the others.
      flood = delay % 4 < 2;
      first_poll = item_count;
      if (flood) begin
        for (int index = 1; index <= 30; index++) begin
          poll_id = new_item(KIND_READ, 4'd0, ADDR_ID, $urandom, ALLOW_OK, 1'b1, ID_VALUE);
          send(poll_id, sample + index);
        end
      end

      // sweep in clk cycles from before the request is sampled
      wait_slot(sample - 2);
      #(real'(20 + delay));
      core_reset_assert();
      #40;
      core_reset_release();
      release_slot = slot;
      if (!flood) begin
        for (int index = 1; index <= 12; index++) begin
          poll_id = new_item(KIND_READ, 4'd0, ADDR_ID, $urandom, ALLOW_OK, 1'b1, ID_VALUE);
          send(poll_id, release_slot + 1 + index);
        end
      end
      drain();

      entered_slot = -1;
      for (int other = first_poll; other <= poll_id; other++) begin
        if (entered_slot < 0 && item_slot[other] > release_slot
            && response_kind[other] == KIND_OK) begin
          entered_slot = item_slot[other];
        end
      end
      if (entered_slot - release_slot > latest_entry) begin
        latest_entry = entered_slot - release_slot;
      end

      if (response_kind[id] == KIND_OK) begin
        ok_count++;
        if (is_write && table_memory[0][entry] != new_value) begin
          $error("acknowledged table write lost");
        end
      end else begin
        error_count++;
      end
      read_table(0, entry);
      check_config();
      drain();
    end
    $display("core reset sweep: %0d ok, %0d error, first access at most %0d slots after release",
             ok_count, error_count, latest_entry);
    if (ok_count == 0 || error_count == 0) begin
      $error("core reset sweep did not reach both outcomes");
    end
  endtask

  // The core reset ends with the ring reset, or halfway through it.
  task automatic test_both_resets();
    int id;
    int sample;
    int release_slot;

    for (int delay = -2; delay <= 8; delay++) begin
      expect_write(ADDR_WINDOW, 32'd7);
      model_window = 5'd7;
      sample = slot + 6;
      id = new_item(KIND_READ, 4'd0, ADDR_ID, 32'd0, ALLOW_OK, 1'b1, ID_VALUE);
      send(id, sample);
      wait_slot(sample + delay);
      ring_reset_assert();
      rst_n = 1'b0;
      repeat (4) ring_edge();
      if (delay[0]) begin
        core_reset_release();
      end
      repeat (4) ring_edge();
      core_reset_release();
      ring_reset_release(release_slot);
      check_first_slot(release_slot, ADDR_WINDOW, 32'd0, 1'b1);
      check_config();
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int release_slot;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    phase         = 2'd0;
    err_short     = 1'b0;
    err_long      = 1'b0;
    overflow      = 1'b0;
    dropped       = 1'b0;
    snapshot      = '0;
    read_stage1   = 1'b0;
    read_stage2   = 1'b0;
    tbl_we_before = 1'b0;
    tbl_re_before = 1'b0;
    core_rst_edges = 0;
    table_writes  = 0;
    table_reads   = 0;
    item_count    = 0;
    slot          = 0;
    release_edges = 0;
    fall_edges    = 0;
    epoch         = 0;
    pending       = -1;
    last_delivery = -100;
    core_guard    = -100;
    driven_id     = -1;
    sampled_known = 1'b0;
    count_forwarded = 0;
    count_entered   = 0;
    count_busy      = 0;
    count_error     = 0;
    count_discarded = 0;
    clear_model();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        table_memory[lane][entry] = {8'(lane), 8'hA5, 8'(entry), 8'h5A};
      end
    end

    // both resets from a random start, for their minimum lengths
    repeat (5) ring_edge();
    #2;
    rst_n = 1'b1;
    repeat (4) ring_edge();
    ring_reset_release(release_slot);
    check_first_slot(release_slot, ADDR_ID, ID_VALUE, 1'b1);
    check_config();

    test_registers();
    test_tables();
    test_outcomes();
    test_forwarding();
    test_back_to_back(ADDR_WINDOW);
    test_back_to_back(ADDR_TABLE + 12'h077);
    test_poll_flood(ADDR_CONTROL);
    test_poll_flood(ADDR_TABLE + 12'h033);
    test_random_traffic(600);
    test_ring_reset_sweep();
    test_core_reset_sweep();
    test_both_resets();
    test_random_traffic(300);

    $display("offset %0d ps, drift %0d ps, seed %0d: %0d words, %0d entered, %0d forwarded,",
             offset_ps, drift_ps, seed, item_count, count_entered, count_forwarded);
    $display("  %0d busy and %0d error at once, %0d discarded", count_busy, count_error,
             count_discarded);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
