// Register ring master: sends frames, matches the frames that come back in order

module drs_tb_ring
  import drs_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_ring_n,
  input  longint      core_cycle,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [55:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [55:0] ring_out_data
);

  typedef struct {
    int          id;
    logic [55:0] sent;
  } flight_t;

  // settings
  int offer_percent = 100;
  int out_ready_percent = 100;
  bit check_reset = 0;
  bit trace = 0;
  logic [31:0] random_state = 32'h3;

  logic [55:0] send_frame[$];
  int send_id[$];
  flight_t flight[$];
  logic [55:0] result_frame[int];
  bit result_done[int];
  bit result_lost[int];
  longint result_taken[int];
  longint result_cycle[int];
  realtime result_time[int];
  realtime result_shown[int];
  realtime first_taken = 0;
  bit awaiting_first = 0;
  int next_id = 0;
  int errors = 0;
  longint ring_cycle = 0;
  longint frames_out = 0;

  logic out_valid_last = 0;
  logic out_taken_last = 0;
  logic [55:0] out_data_last = 0;

  function automatic void fail(string text);
    errors++;
    $error("ring: ring cycle %0d: %s", ring_cycle, text);
  endfunction

  function automatic int next_random(int bound);
    random_state = scramble(random_state);
    return bound <= 1 ? 0 : int'(random_state % bound);
  endfunction

  function automatic int post(logic [55:0] frame_value);
    int id = next_id++;
    send_frame.push_back(frame_value);
    send_id.push_back(id);
    result_done[id] = 0;
    result_lost[id] = 0;
    result_taken[id] = -1;
    result_shown[id] = 0;
    return id;
  endfunction

  function automatic bit idle();
    return send_frame.size() == 0 && flight.size() == 0 && !ring_in_valid;
  endfunction

  task automatic wait_result(int id, int limit, output logic [55:0] response, output bit lost);
    int waited = 0;
    while (!result_done[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!result_done[id]) begin
      fail($sformatf("no frame back for request %0d after %0d ring cycles", id, limit));
      lost = 1;
      response = 'x;
      return;
    end
    lost = result_lost[id];
    response = result_frame[id];
    result_frame.delete(id);
    result_done.delete(id);
    result_lost.delete(id);
  endtask

  // What the node must send on for a frame it was given.
  function automatic void match(flight_t entry, logic [55:0] seen);
    logic [55:0] sent = entry.sent;
    if (sent[55:52] == 0 && sent[49:48] == FRAME_REQUEST) begin
      if (seen[55:52] != 0 || seen[51:50] != sent[51:50] || seen[47:32] != sent[47:32])
        fail($sformatf("claimed frame %h came back as %h", sent, seen));
      if (seen[49:48] != FRAME_SERVED && seen[49:48] != FRAME_ERROR)
        fail($sformatf("claimed frame %h came back with status %0d", sent, seen[49:48]));
      if (sent[51:50] == OP_WRITE && seen[31:0] != sent[31:0])
        fail($sformatf("write frame %h came back with data changed: %h", sent, seen));
      if (sent[51] && seen[49:48] != FRAME_ERROR)
        fail($sformatf("frame %h with a reserved opcode came back as %h", sent, seen));
    end else begin
      logic [55:0] expected = sent;
      if (sent[55:52] != 0) expected[55:52] = sent[55:52] - 1;
      if (seen != expected)
        fail($sformatf("frame %h passed on as %h, expected %h", sent, seen, expected));
    end
  endfunction

  initial begin
    trace = $test$plusargs("trace_ring");
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 0;
  end

  always @(posedge clk) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      if (check_reset && (ring_in_ready || ring_out_valid)) fail("ring port active in ring reset");
      foreach (flight[i]) begin
        result_lost[flight[i].id] = 1;
        result_done[flight[i].id] = 1;
        result_frame[flight[i].id] = flight[i].sent;
      end
      flight.delete();
      out_valid_last = 0;
      awaiting_first = 1;
    end else begin
      if (out_valid_last && !out_taken_last && (!ring_out_valid || ring_out_data !== out_data_last))
        fail("ring_out_valid or ring_out_data moved before ring_out_ready");

      // first edge at which a frame is seen on ring_out
      if (ring_out_valid && (!out_valid_last || out_taken_last) && flight.size() != 0)
        result_shown[flight[0].id] = $realtime;

      if (ring_out_valid && ring_out_ready) begin
        frames_out++;
        if (trace) $display("ring %0d: out %h", ring_cycle, ring_out_data);
        if (flight.size() == 0) begin
          fail($sformatf("frame %h came out with none outstanding", ring_out_data));
        end else begin
          automatic flight_t entry = flight.pop_front();
          match(entry, ring_out_data);
          result_frame[entry.id] = ring_out_data;
          result_cycle[entry.id] = core_cycle;
          result_done[entry.id] = 1;
        end
      end

      if (ring_in_valid && ring_in_ready) begin
        flight_t entry;
        if (trace) $display("ring %0d: in %h", ring_cycle, ring_in_data);
        entry.sent = send_frame.pop_front();
        entry.id = send_id.pop_front();
        result_taken[entry.id] = core_cycle;
        result_time[entry.id] = $realtime;
        if (awaiting_first) first_taken = $realtime;
        awaiting_first = 0;
        flight.push_back(entry);
      end

      out_valid_last = ring_out_valid;
      out_taken_last = ring_out_valid && ring_out_ready;
      out_data_last = ring_out_data;
    end

    ring_out_ready <= next_random(100) < out_ready_percent;
    if (!ring_in_valid || (ring_in_ready && rst_ring_n)) begin
      if (send_frame.size() != 0 && next_random(100) < offer_percent) begin
        ring_in_valid <= 1;
        ring_in_data <= send_frame[0];
      end else begin
        ring_in_valid <= 0;
      end
    end
  end

endmodule
