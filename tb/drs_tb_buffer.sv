// Packet buffer manager stand-in: per-flow queues, head returns and release checks

module drs_tb_buffer
  import drs_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  longint      cycle,
  input  logic [19:0] now,
  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [83:0] tag_data,
  output logic        head_valid,
  input  logic        head_ready,
  output logic [9:0]  head_flow,
  output logic [19:0] head_time,
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [9:0]  rel_flow
);

  localparam int SETTLED = 8;     // cycles after which a head must be in the heap's order
  localparam int LATENCY = 6;     // bench samples from the deciding edge to a visible rel_valid
  localparam int STUCK = 4000;    // cycles a due head may wait behind others

  // settings
  int tag_ready_percent = 100;
  int head_offer_percent = 100;
  int rel_ready_percent = 100;
  bit rel_hold = 0;
  bit check_latency = 1;
  bit check_reset = 0;
  bit trace = 0;
  int now_step_limit = 16;
  logic [31:0] random_state = 32'h2;

  // queues of release times, and the head each flow has in the block
  int queue[1024][$];
  bit head_out[1024];
  bit held[1024];
  bit injected[1024];
  logic [19:0] held_low[1024];
  logic [19:0] held_high[1024];
  longint held_since[1024];
  longint due_since[1024];
  longint oldest_due = -1;
  int stuck_flow = 0;
  bit stuck_reported = 0;
  int held_list[$];
  int send_flow[$];
  logic [19:0] send_time[$];
  bit send_injected[$];


  // scheduler time as the specification defines it, over the heads the block holds
  logic [19:0] sched = 0;
  logic [19:0] now_last = 0;
  longint lag = 0;
  bit saturated = 0;
  int released_log[$];
  longint count_head = 0;
  longint count_head_flow0 = 0;
  longint count_release = 0;
  longint latency_checks = 0;
  int latency_worst = 0;
  int errors = 0;

  logic rel_valid_last = 0;
  logic rel_taken_last = 0;
  logic [9:0] rel_flow_last = 0;
  logic tag_valid_last = 0;
  logic tag_taken_last = 0;
  logic [83:0] tag_data_last = 0;
  bit resend = 0;
  bit due_last = 0;
  longint latency_start = -1;
  bit in_reset = 1;

  function automatic void fail(string text);
    errors++;
    $error("buffer: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int next_random(int bound);
    random_state = scramble(random_state);
    return bound <= 1 ? 0 : int'(random_state % bound);
  endfunction

  function automatic bit idle();
    foreach (queue[f]) if (queue[f].size() != 0) return 0;
    return held_list.size() == 0 && send_flow.size() == 0 && !head_valid && !rel_valid;
  endfunction

  function automatic int queued();
    int count = 0;
    foreach (queue[f]) count += queue[f].size();
    return count;
  endfunction

  function automatic void inject(int flow, logic [19:0] time_value);
    send_flow.push_back(flow);
    send_time.push_back(time_value);
    send_injected.push_back(1);
    if (flow != 0) head_out[flow] = 1;
  endfunction

  function automatic void send_head(int flow);
    send_flow.push_back(flow);
    send_time.push_back(20'(queue[flow][0]));
    send_injected.push_back(0);
    head_out[flow] = 1;
  endfunction

  function automatic void drop_held(int flow);
    held[flow] = 0;
    foreach (held_list[i]) begin
      if (held_list[i] == flow) begin
        held_list.delete(i);
        break;
      end
    end
  endfunction

  function automatic bit holding();
    return lag != 0 || saturated;
  endfunction

  // The heap raises a head older than sched - 2^17; sched is known to a few cycles.
  function automatic void take_head(int flow, logic [19:0] time_value, bit from_test);
    logic [19:0] early = sched - 20'(now_step_limit * 2) - 20'(WINDOW);
    logic [19:0] late = sched + 20'(now_step_limit * SETTLED) - 20'(WINDOW);
    if (held[flow]) fail($sformatf("head for flow %0d returned while one is held", flow));
    held[flow] = 1;
    injected[flow] = from_test;
    due_since[flow] = -1;
    held_low[flow] = later_of(time_value, early);
    held_high[flow] = later_of(time_value, late);
    held_since[flow] = cycle;
    held_list.push_back(flow);
  endfunction

  // a release as it first shows on the port
  function automatic void check_release(int flow);
    if (!held[flow]) begin
      fail($sformatf("release of flow %0d, which has no head in the block", flow));
      return;
    end
    if (earlier(sched + 20'(now_step_limit), held_low[flow]))
      fail($sformatf("flow %0d released at now %0d (sched %0d) before its time %0d", flow, now, sched, held_low[flow]));
    foreach (held_list[i]) begin
      int other = held_list[i];
      if (other != flow && held_since[other] <= cycle - SETTLED - 2 && earlier(held_high[other], held_low[flow]))
        fail($sformatf("flow %0d (time %0d) released ahead of flow %0d (time %0d, returned at cycle %0d, held %0d)",
                       flow, held_low[flow], other, held_high[other], held_since[other], held[other]));
    end
  endfunction

  function automatic void reset_heads();
    foreach (held[f]) begin
      held[f] = 0;
      head_out[f] = 0;
    end
    held_list.delete();
    send_flow.delete();
    send_time.delete();
    send_injected.delete();
    resend = 1;
    due_last = 0;
    sched = now;
    lag = 0;
    saturated = 0;
    latency_start = -1;
    count_head = 0;
    count_head_flow0 = 0;
    count_release = 0;
  endfunction

  initial begin
    trace = $test$plusargs("trace_heap");
    tag_ready = 0;
    head_valid = 0;
    head_flow = 0;
    head_time = 0;
    rel_ready = 0;
    foreach (held[f]) begin
      held[f] = 0;
      head_out[f] = 0;
      injected[f] = 0;
    end
  end

  always @(posedge clk) begin
    bit due_now;
    bit settled;

    if (!rst_core_n) begin
      if (!in_reset) reset_heads();
      in_reset = 1;
      if (check_reset && (tag_valid || rel_valid || head_ready)) fail("tag_valid, rel_valid or head_ready high in core reset");
      rel_valid_last = 0;
      tag_valid_last = 0;
      head_valid <= 0;
    end else begin
      in_reset = 0;

      // link rules on the block's outputs
      if (rel_valid_last && !rel_taken_last && (!rel_valid || rel_flow !== rel_flow_last))
        fail($sformatf("rel_valid or rel_flow moved before rel_ready (flow %0d)", rel_flow_last));
      if (tag_valid_last && !tag_taken_last && (!tag_valid || tag_data !== tag_data_last))
        fail("tag_valid or tag_data moved before tag_ready");

      // a release appears
      if (rel_valid && (!rel_valid_last || rel_taken_last)) begin
        check_release(int'(rel_flow));
        if (latency_start >= 0) begin
          if (cycle - latency_start > latency_worst) latency_worst = int'(cycle - latency_start);
          latency_checks++;
          latency_start = -1;
        end
      end
      if (latency_start >= 0 && cycle - latency_start > LATENCY) begin
        fail($sformatf("no release %0d cycles after the earliest head fell due", cycle - latency_start));
        latency_start = -1;
      end

      // release taken
      if (rel_valid && rel_ready) begin
        automatic int flow = int'(rel_flow);
        count_release++;
        released_log.push_back(flow);
        if (trace) $display("heap %0d: release flow %0d time %0d now %0d", cycle, flow, held_low[flow], now);
        if (held[flow]) begin
          drop_held(flow);
          if (!injected[flow]) begin
            void'(queue[flow].pop_front());
            head_out[flow] = 0;
            if (queue[flow].size() != 0) send_head(flow);
          end else begin
            head_out[flow] = 0;
          end
        end
      end

      // head taken
      if (head_valid && head_ready) begin
        automatic int flow = send_flow.pop_front();
        automatic logic [19:0] time_value = send_time.pop_front();
        automatic bit from_test = send_injected.pop_front();
        count_head++;
        if (head_flow != 10'(flow) || head_time != time_value)
          fail($sformatf("internal: head port shows flow %0d time %0d, queue has %0d %0d", head_flow, head_time, flow, time_value));
        if (trace) $display("heap %0d: head flow %0d time %0d now %0d", cycle, flow, time_value, now);
        if (flow == 0) count_head_flow0++;
        else take_head(flow, time_value, from_test);
      end

      // tag taken
      if (tag_valid && tag_ready) begin
        automatic int flow = flow_of(tag_data[63:0]);
        queue[flow].push_back(int'(tag_data[83:64]));
        if (!head_out[flow]) send_head(flow);
      end

      // Heads of every waiting queue go back once head_ready rises after a core reset.
      if (resend && head_ready) begin
        resend = 0;
        foreach (queue[f]) if (queue[f].size() != 0 && !head_out[f]) send_head(f);
      end

      // scheduler time and lag, with the root taken as the earliest head not yet popped
      begin
        automatic bit root_valid = 0;
        automatic logic [19:0] root_time = 0;
        automatic longint total;
        automatic int room;
        foreach (held_list[i]) begin
          automatic int flow = held_list[i];
          if (!(rel_valid && int'(rel_flow) == flow) && (!root_valid || earlier(held_low[flow], root_time))) begin
            root_valid = 1;
            root_time = held_low[flow];
          end
        end
        if (!root_valid) begin
          sched = now;
          lag = 0;
          saturated = 0;
        end else begin
          total = lag + longint'(now - now_last);
          if (total > (1 << 24) - 1) begin
            total = (1 << 24) - 1;
            saturated = 1;
          end
          room = signed20(root_time + 20'(WINDOW) - sched);
          if (room < 0) room = 0;
          if (total < room) room = int'(total);
          sched = sched + 20'(room);
          lag = total - room;
        end
        now_last = now;
      end

      // Release latency: measured when the earliest held heads fall due with the
      // release register empty and every due head settled in the heap.
      due_now = 0;
      settled = 1;
      oldest_due = -1;
      foreach (held_list[i]) begin
        automatic int flow = held_list[i];
        if (!earlier(sched, held_high[flow])) begin
          due_now = 1;
          if (held_since[flow] > cycle - SETTLED) settled = 0;
          if (rel_hold || rel_ready_percent < 100 || !check_latency) due_since[flow] = cycle;
          else if (due_since[flow] < 0) due_since[flow] = cycle;
          if (oldest_due < 0 || due_since[flow] < oldest_due) begin
            oldest_due = due_since[flow];
            stuck_flow = flow;
          end
        end
      end
      if (due_now && !due_last && settled && !rel_valid && check_latency && latency_start < 0) begin
        latency_start = cycle;
        if (trace) $display("heap %0d: earliest head due, sched %0d", cycle, sched);
      end
      due_last = due_now;

      // A head left due for long with rel_ready high has been lost by the heap.
      if (oldest_due >= 0 && cycle - oldest_due > STUCK && !stuck_reported) begin
        stuck_reported = 1;
        fail($sformatf("flow %0d (time %0d) due since cycle %0d and not released", stuck_flow, held_high[stuck_flow], oldest_due));
      end

      rel_valid_last = rel_valid;
      rel_taken_last = rel_valid && rel_ready;
      rel_flow_last = rel_flow;
      tag_valid_last = tag_valid;
      tag_taken_last = tag_valid && tag_ready;
      tag_data_last = tag_data;
    end

    // drive the links for the next cycle
    tag_ready <= next_random(100) < tag_ready_percent;
    rel_ready <= !rel_hold && next_random(100) < rel_ready_percent;
    if (rst_core_n && (!head_valid || head_ready)) begin
      if (send_flow.size() != 0 && next_random(100) < head_offer_percent) begin
        head_valid <= 1;
        head_flow <= 10'(send_flow[0]);
        head_time <= send_time[0];
      end else begin
        head_valid <= 0;
      end
    end
  end

endmodule
