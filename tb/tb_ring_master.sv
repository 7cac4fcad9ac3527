// ----------------------------------------------------------------------
// tb_ring_master.sv   Register ring master and node checker
// ----------------------------------------------------------------------

module tb_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [50:0] in_data,
  input  logic        out_valid,
  input  logic [50:0] out_data,
  input  logic        core_window,
  input  logic        scan_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Word fields and request states
  // ------------------------------------------------------------------

  localparam logic [2:0] KIND_READ  = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_OK    = 3'd4;
  localparam logic [2:0] KIND_BUSY  = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;

  localparam int QUEUED    = 0;
  localparam int SAMPLED   = 1;
  localparam int ENTERED   = 2;
  localparam int ANSWERED  = 3;
  localparam int VOIDED    = 4;
  localparam int DISCARDED = 5;
  localparam int FORWARDED = 6;

  // The node discards what it samples before this edge after its reset.
  // scan_mode takes the two synchronizer flops out of the release.
  localparam int FIRST_HANDLED_EDGE = 7;
  localparam int FIRST_HANDLED_SCAN = 5;
  // outputs are free from this edge of a ring reset on
  localparam int QUIET_AFTER_FALL = 7;
  localparam int ANSWER_LIMIT = 400;

  function automatic logic [2:0] kind_of(logic [50:0] word);
    return word[50:48];
  endfunction

  function automatic logic [3:0] hop_of(logic [50:0] word);
    return word[47:44];
  endfunction

  function automatic logic [11:0] address_of(logic [50:0] word);
    return word[43:32];
  endfunction

  function automatic logic [31:0] data_of(logic [50:0] word);
    return word[31:0];
  endfunction

  function automatic logic [50:0] hop_less_one(logic [50:0] word);
    logic [50:0] result;
    result = word;
    result[47:44] = word[47:44] - 4'd1;
    return result;
  endfunction

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  int          errors = 0;
  longint      edge_count = 0;
  int          edges_since_rise = 0;
  int          edges_since_fall = 0;
  int          next_id = 0;
  int          pending_id = -1;
  longint      pending_edge = 0;

  logic [50:0] request_word[int];
  int          request_state[int];
  longint      request_edge[int];
  realtime     request_time[int];
  logic [2:0]  response_kind[int];
  logic [31:0] response_data[int];
  longint      response_edge[int];
  bit          response_immediate[int];

  logic        queue_valid[$];
  logic [50:0] queue_word[$];
  int          queue_id[$];
  logic [50:0] timed_word[int];
  int          timed_id[int];

  // word driven at the last edge, which the node samples at this one
  logic        drive_valid = 1'b0;
  logic [50:0] drive_word = '0;
  int          drive_id = -1;
  // word the node sampled at the last edge, whose outcome is seen now
  logic        node_valid = 1'b0;
  logic [50:0] node_word = '0;
  int          node_id = -1;
  bit          node_discard = 1'b1;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t ring: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // Response bookkeeping
  // ------------------------------------------------------------------

  task automatic enter(input int id);
    if (pending_id >= 0) begin
      fail($sformatf("request %0d entered the crossing while request %0d is unanswered", id, pending_id));
    end
    request_state[id] = ENTERED;
    pending_id = id;
    pending_edge = edge_count;
  endtask

  task automatic answer(input int id, input logic [50:0] word, input bit immediate);
    logic [50:0] request;
    request = request_word[id];
    request_state[id] = ANSWERED;
    response_kind[id] = kind_of(word);
    response_data[id] = data_of(word);
    response_edge[id] = edge_count;
    response_immediate[id] = immediate;
    if (address_of(word) != address_of(request)) begin
      fail($sformatf("response %h carries another address than request %h", word, request));
    end
    if (kind_of(word) != KIND_OK && kind_of(word) != KIND_BUSY && kind_of(word) != KIND_ERROR) begin
      fail($sformatf("response %h has kind %0d", word, kind_of(word)));
    end
    if (kind_of(word) != KIND_OK && data_of(word) != 32'd0) begin
      fail($sformatf("busy or error response %h carries data", word));
    end
    if (kind_of(word) == KIND_OK && kind_of(request) == KIND_WRITE && data_of(word) != data_of(request)) begin
      fail($sformatf("write response %h does not return the written data of %h", word, request));
    end
    if (kind_of(word) == KIND_OK && kind_of(request) != KIND_READ && kind_of(request) != KIND_WRITE) begin
      fail($sformatf("request %h of unknown kind answered ok", request));
    end
  endtask

  task automatic take_waiting_response(input logic [50:0] word);
    if (pending_id < 0) begin
      fail($sformatf("response %h with no access in the crossing", word));
    end else begin
      answer(pending_id, word, 1'b0);
      pending_id = -1;
    end
  endtask

  function automatic bit is_response_at_hop_zero(logic valid, logic [50:0] word);
    return valid && word[50] && hop_of(word) == 4'd0;
  endfunction

  // ------------------------------------------------------------------
  // Node outcome of the word sampled at the last edge
  // ------------------------------------------------------------------

  task automatic check_outcome();
    logic [50:0] seen;
    seen = out_data;

    if (node_discard) begin
      if (out_valid) begin
        fail($sformatf("word %h leaves for a slot that the node must discard", seen));
      end
      return;
    end

    if (!node_valid) begin
      if (out_valid) begin
        if (!is_response_at_hop_zero(out_valid, seen)) begin
          fail($sformatf("word %h appears in a free slot", seen));
        end else begin
          take_waiting_response(seen);
        end
      end
      return;
    end

    if (node_word[50] || hop_of(node_word) != 4'd0) begin
      request_state[node_id] = FORWARDED;
      if (!out_valid) begin
        fail($sformatf("word %h not forwarded", node_word));
      end else if (seen != hop_less_one(node_word)) begin
        fail($sformatf("word %h forwarded as %h", node_word, seen));
      end
      return;
    end

    // A busy answer in the request's own slot and the delayed busy of an
    // earlier access to the same address look alike, so tests never keep
    // two accesses to one address in flight.
    if (!out_valid) begin
      enter(node_id);
    end else if (!is_response_at_hop_zero(out_valid, seen)) begin
      fail($sformatf("request %h answered by word %h", node_word, seen));
    end else if (kind_of(seen) == KIND_BUSY && address_of(seen) == address_of(node_word)) begin
      answer(node_id, seen, 1'b1);
    end else if (kind_of(seen) == KIND_ERROR && address_of(seen) == address_of(node_word) && core_window
                 && !(pending_id >= 0 && address_of(request_word[pending_id]) == address_of(node_word))) begin
      // the ring side may refuse at once while it sees the core in reset
      answer(node_id, seen, 1'b1);
    end else begin
      take_waiting_response(seen);
      enter(node_id);
    end
  endtask

  // ------------------------------------------------------------------
  // Slot engine
  // ------------------------------------------------------------------

  task automatic void_everything();
    foreach (request_state[id]) begin
      if (request_state[id] != ANSWERED && request_state[id] != FORWARDED
          && request_state[id] != DISCARDED) begin
        request_state[id] = VOIDED;
      end
    end
    pending_id = -1;
    queue_valid.delete();
    queue_word.delete();
    queue_id.delete();
    drive_valid = 1'b0;
    drive_id = -1;
    node_valid = 1'b0;
    node_id = -1;
    node_discard = 1'b1;
  endtask

  always @(negedge ring_rst_n) begin
    void_everything();
    timed_word.delete();
    timed_id.delete();
    edges_since_fall = 0;
  end

  always @(posedge ring_clk) begin
    edge_count++;

    if (!ring_rst_n) begin
      edges_since_rise = 0;
      edges_since_fall++;
      void_everything();
      if (edges_since_fall >= QUIET_AFTER_FALL && out_valid) begin
        fail($sformatf("ring_out_valid high in the %0d-th edge of a ring reset", edges_since_fall));
      end
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      if (edges_since_rise < 1000000) begin
        edges_since_rise++;
      end

      check_outcome();

      // the node samples the driven word now
      node_valid = drive_valid;
      node_word = drive_word;
      node_id = drive_id;
      node_discard = edges_since_rise < (scan_mode ? FIRST_HANDLED_SCAN : FIRST_HANDLED_EDGE);
      if (node_valid && node_id >= 0) begin
        request_state[node_id] = node_discard ? DISCARDED : SAMPLED;
        request_edge[node_id] = edge_count;
        request_time[node_id] = $realtime;
      end

      // crossing time-out
      if (pending_id >= 0 && edge_count - pending_edge > longint'(ANSWER_LIMIT)) begin
        fail($sformatf("request %h has no response after %0d slots", request_word[pending_id], ANSWER_LIMIT));
        request_state[pending_id] = VOIDED;
        pending_id = -1;
      end

      // next word, sampled at edge edges_since_rise + 1
      if (timed_word.exists(edges_since_rise + 1)) begin
        drive_valid = 1'b1;
        drive_word = timed_word[edges_since_rise + 1];
        drive_id = timed_id[edges_since_rise + 1];
        timed_word.delete(edges_since_rise + 1);
        timed_id.delete(edges_since_rise + 1);
      end else if (queue_valid.size() > 0) begin
        drive_valid = queue_valid.pop_front();
        drive_word = queue_word.pop_front();
        drive_id = queue_id.pop_front();
      end else begin
        drive_valid = 1'b0;
        drive_word = '0;
        drive_id = -1;
      end
      in_valid <= drive_valid;
      in_data <= drive_valid ? drive_word : 51'd0;
    end
  end

  // ------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------

  function automatic logic [50:0] make_word(logic [2:0] kind, logic [3:0] hop, logic [11:0] address,
                                            logic [31:0] data);
    return {kind, hop, address, data};
  endfunction

  task automatic issue_word(input logic [50:0] word, output int id);
    id = next_id;
    next_id++;
    request_word[id] = word;
    request_state[id] = QUEUED;
    queue_valid.push_back(1'b1);
    queue_word.push_back(word);
    queue_id.push_back(id);
  endtask

  task automatic issue(input logic [2:0] kind, input logic [11:0] address, input logic [31:0] data,
                       output int id);
    issue_word(make_word(kind, 4'd0, address, data), id);
  endtask

  task automatic issue_free_slot();
    queue_valid.push_back(1'b0);
    queue_word.push_back('0);
    queue_id.push_back(-1);
  endtask

  // word sampled by the node at the given edge after ring_rst_n rises
  task automatic issue_at(input int node_edge, input logic [50:0] word, output int id);
    id = next_id;
    next_id++;
    request_word[id] = word;
    request_state[id] = QUEUED;
    timed_word[node_edge] = word;
    timed_id[node_edge] = id;
  endtask

  function automatic bit finished(int id);
    return request_state[id] == ANSWERED || request_state[id] == VOIDED
        || request_state[id] == DISCARDED || request_state[id] == FORWARDED;
  endfunction

  task automatic wait_finished(input int id);
    while (!finished(id)) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic access(input logic [2:0] kind, input logic [11:0] address, input logic [31:0] data,
                        output int state, output logic [2:0] rkind, output logic [31:0] rdata);
    int id;
    issue(kind, address, data, id);
    wait_finished(id);
    state = request_state[id];
    rkind = (state == ANSWERED) ? response_kind[id] : 3'd7;
    rdata = (state == ANSWERED) ? response_data[id] : 32'd0;
  endtask

  // ok expected, busy retried
  task automatic access_ok(input logic [2:0] kind, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] rdata);
    int state;
    logic [2:0] rkind;
    for (int attempt = 0; attempt < 200; attempt++) begin
      access(kind, address, data, state, rkind, rdata);
      if (state != ANSWERED) begin
        fail($sformatf("access %0d to %h lost (state %0d)", kind, address, state));
        return;
      end
      if (rkind == KIND_OK) begin
        return;
      end
      if (rkind != KIND_BUSY) begin
        fail($sformatf("access %0d to %h answered with kind %0d", kind, address, rkind));
        return;
      end
    end
    fail($sformatf("access %0d to %h busy 200 times", kind, address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    access_ok(KIND_WRITE, address, data, rdata);
    if (rdata != data) begin
      fail($sformatf("write of %h to %h returns %h", data, address, rdata));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access_ok(KIND_READ, address, 32'd0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic wait_idle();
    while (queue_valid.size() > 0 || timed_word.size() > 0 || pending_id >= 0 || drive_valid || node_valid) begin
      @(posedge ring_clk);
    end
  endtask

endmodule
