// Constants and descriptor-path arithmetic shared by the testbench modules

package drs_bench_pkg;

  // The bench cannot read drs_top's parameter, so the count is given here as well.
  localparam int PROFILES = 8;

  localparam int WINDOW = 1 << 17;
  localparam int TABLE_MAX = 1 << 18;
  localparam logic [31:0] DELAY_SEED = 32'h2545F491;
  localparam logic [31:0] JITTER_SEED = 32'h9E3779B9;
  localparam logic [31:0] BLOCK_ID = 32'h0D5C0001;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_SEED_DELAY = 16'h0002;
  localparam logic [15:0] REG_SEED_JITTER = 16'h0003;
  localparam logic [15:0] REG_CNT_DESC = 16'h0010;
  localparam logic [15:0] REG_CNT_DESC_FLOW0 = 16'h0011;
  localparam logic [15:0] REG_CNT_AGE_CLAMP = 16'h0012;
  localparam logic [15:0] REG_CNT_ORDER_CLAMP = 16'h0013;
  localparam logic [15:0] REG_CNT_HEAD = 16'h0014;
  localparam logic [15:0] REG_CNT_HEAD_FLOW0 = 16'h0015;
  localparam logic [15:0] REG_CNT_RELEASE = 16'h0016;
  localparam logic [15:0] REG_CNT_TAG = 16'h0017;
  localparam logic [15:0] REG_CNT_PROFILE = 16'h0020;
  localparam logic [15:0] REG_PROFILE = 16'h0040;
  localparam logic [15:0] REG_CDF = 16'h0400;
  localparam logic [15:0] REG_FLOW_STATE = 16'h0800;

  localparam logic [31:0] STATUS_INIT = 32'h1;
  localparam logic [31:0] STATUS_OVERDUE = 32'h2;
  localparam logic [31:0] STATUS_ROOT_DUE = 32'h4;

  // ring frames
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] FRAME_REQUEST = 2'd0;
  localparam logic [1:0] FRAME_SERVED = 2'd1;
  localparam logic [1:0] FRAME_ERROR = 2'd2;

  function automatic logic [55:0] frame(logic [3:0] hop, logic [1:0] opcode, logic [1:0] status,
                                        logic [15:0] address, logic [31:0] data);
    return {hop, opcode, status, address, data};
  endfunction

  // descriptors
  function automatic logic [63:0] descriptor(int handle, int flow, int profile, int length, int arrival);
    logic [63:0] word;
    word[16:0] = handle[16:0];
    word[26:17] = flow[9:0];
    word[29:27] = profile[2:0];
    word[43:30] = length[13:0];
    word[63:44] = arrival[19:0];
    return word;
  endfunction

  function automatic int flow_of(logic [63:0] word);
    return int'(word[26:17]);
  endfunction

  function automatic int profile_of(logic [63:0] word);
    return int'(word[29:27]);
  endfunction

  // profile that a descriptor's field selects, -1 where it does not exist
  function automatic int profile_selected(int field);
    if (PROFILES == 4) return field & 3;
    return field < PROFILES ? field : -1;
  endfunction

  // case files carry the profile count in their names below eight
  function automatic string case_file(string name);
    return $sformatf("tests/cases/%s%s.hex", name, PROFILES == 8 ? "" : $sformatf("_p%0d", PROFILES));
  endfunction

  function automatic logic [19:0] arrival_of(logic [63:0] word);
    return word[63:44];
  endfunction

  // time
  function automatic int signed20(logic [19:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit earlier(logic [19:0] a, logic [19:0] b);
    return signed20(a - b) < 0;
  endfunction

  function automatic logic [19:0] later_of(logic [19:0] a, logic [19:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  // random draws
  function automatic logic [31:0] lfsr_leap(logic [31:0] state, int steps = 32);
    for (int i = 0; i < steps; i++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
    return state;
  endfunction

  function automatic int point_of(logic [31:0] delay_state);
    logic [23:0] product = 24'(delay_state[31:15]) * 24'd127;
    return int'(product[23:17]);
  endfunction

  function automatic int fraction_of(logic [31:0] delay_state);
    logic [23:0] product = 24'(delay_state[31:15]) * 24'd127;
    return int'(product[16:7]);
  endfunction

  function automatic int interpolate(int low, int high, int fraction);
    return low + (((high - low) * fraction) >>> 10);
  endfunction

  function automatic int jitter_sample(logic [31:0] jitter_state);
    int value = int'(jitter_state[31:20]);
    return value == 0 ? -2047 : value - 2048;
  endfunction

  function automatic int jitter_next(int n_prev, int sample, int rho);
    return (rho * n_prev + (256 - rho) * sample + 128) >>> 8;
  endfunction

  function automatic int jitter_ticks(int n_new, int span);
    return (n_new * span + 1024) >>> 11;
  endfunction

  // stimulus
  function automatic logic [31:0] scramble(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
