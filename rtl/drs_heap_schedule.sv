// Scheduler time of the heap. While the heap holds entries, sched follows
// now but never runs past the root's time + 2^17, and the time it could not
// advance is kept as lag and given back once the root leaves. The root is
// due when sched has reached its time.
module drs_heap_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] now,
  input  logic        root_empty,
  input  logic [19:0] root_time,
  output logic [19:0] sched,
  output logic        root_due,
  output logic        hold,
  output logic        overdue
);

  logic [19:0] sched_q;
  logic [19:0] now_previous_q;
  logic [23:0] lag_q;
  logic        saturated_q;

  logic [19:0] delta;
  logic [24:0] total_sum;
  logic [23:0] total;
  logic [19:0] room_difference;
  logic [18:0] room;
  logic        step_is_total;
  logic [19:0] due_difference;

  // time gained since the last cycle, added to the lag
  assign delta = now - now_previous_q;
  assign total_sum = {1'b0, lag_q} + {5'd0, delta};
  assign total = total_sum[24] ? 24'hFF_FFFF : total_sum[23:0];

  // room up to root + 2^17
  assign room_difference = root_time + 20'h2_0000 - sched_q;
  assign room = room_difference[19] ? 19'd0 : room_difference[18:0];

  assign step_is_total = total <= {5'd0, room};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_q <= 20'd0;
      now_previous_q <= 20'd0;
      lag_q <= 24'd0;
      saturated_q <= 1'b0;
    end else begin
      now_previous_q <= now;
      if (root_empty) begin
        sched_q <= now;
        lag_q <= 24'd0;
        saturated_q <= 1'b0;
      end else begin
        if (total_sum[24]) begin
          saturated_q <= 1'b1;
        end
        // A step of the whole room lands sched exactly on root + 2^17.
        if (step_is_total) begin
          sched_q <= sched_q + lag_q[19:0] + delta;
          lag_q <= 24'd0;
        end else begin
          if (!room_difference[19]) begin
            sched_q <= root_time + 20'h2_0000;
          end
          lag_q <= total - {5'd0, room};
        end
      end
    end
  end

  assign sched = sched_q;

  // due check
  assign due_difference = sched_q - root_time;
  assign root_due = !root_empty & !due_difference[19];

  assign hold = (lag_q != 24'd0) | saturated_q;
  assign overdue = lag_q != 24'd0;

endmodule
