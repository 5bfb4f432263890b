// Frame parser stand-in: offers descriptors from a queue or a random stream

module drs_tb_parser
  import drs_bench_pkg::*;
(
  input  logic        clk,
  input  logic [19:0] now,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  // settings
  int offer_percent = 100;
  bit stream = 0;
  int hot_flows[$] = '{1, 2, 3, 4};
  int hot_percent = 20;
  int flow0_percent = 1;
  int old_percent = 0;
  int max_age = 50;
  int profile_weights[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
  logic [31:0] random_state = 32'h1;

  logic [63:0] queue[$];
  int taken = 0;

  function automatic int next_random(int bound);
    random_state = scramble(random_state);
    return bound <= 1 ? 0 : int'(random_state % bound);
  endfunction

  function automatic int pick_profile();
    int total = 0;
    int choice;
    foreach (profile_weights[p]) total += profile_weights[p];
    choice = next_random(total);
    foreach (profile_weights[p]) begin
      if (choice < profile_weights[p]) return p;
      choice -= profile_weights[p];
    end
    return 0;
  endfunction

  function automatic logic [63:0] random_descriptor();
    int flow;
    int age;
    if (next_random(100) < hot_percent)
      flow = hot_flows[next_random(hot_flows.size())];
    else
      flow = 1 + next_random(1023);
    if (next_random(100) < flow0_percent)
      flow = 0;
    age = next_random(max_age + 1);
    if (next_random(1000) < old_percent * 10)
      age = WINDOW + 1 + next_random(100000);
    return descriptor(next_random(1 << 17), flow, pick_profile(), 64 + next_random(1455),
                      int'(now) - age);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !desc_valid;
  endfunction

  task automatic clear();
    queue.delete();
    stream = 0;
  endtask

  initial begin
    desc_valid = 0;
    desc_data = '0;
  end

  // A descriptor once offered stays on the port until it is taken.
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      taken++;
      desc_valid <= 0;
    end
    if (!desc_valid || desc_ready) begin
      if ((queue.size() != 0 || stream) && next_random(100) < offer_percent) begin
        desc_valid <= 1;
        desc_data <= queue.size() != 0 ? queue.pop_front() : random_descriptor();
      end
    end
  end

endmodule
