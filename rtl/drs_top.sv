// boryeong-drs: delay-line release scheduler
module drs_top #(
  parameter int PROFILES = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic [19:0] desc_now,

  output logic        tag_valid,
  input  logic        tag_ready,
  output logic [83:0] tag_data,

  input  logic        head_valid,
  output logic        head_ready,
  input  logic [9:0]  head_flow,
  input  logic [19:0] head_time,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [9:0]  rel_flow,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [55:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic core_reset_n;

  drs_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_step_n(1'b1),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // descriptor path
  logic [19:0] now;
  logic        hold;
  logic        heap_busy;
  logic        flow_init;
  logic        tag_space;
  logic [1:0]  slot_phase;
  logic [7:0]  packet_cycle;
  logic [63:0] descriptor;
  logic [9:0]  flow;
  logic [2:0]  profile;
  logic [19:0] arrival;
  logic [19:0] delay;
  logic [7:0]  profile_rho;
  logic [10:0] profile_span;
  logic        profile_enable;

  // register side
  logic        delay_seed_write;
  logic        jitter_seed_write;
  logic [31:0] seed_data;
  logic [31:0] delay_seed_state;
  logic [31:0] jitter_seed_state;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [19:0] table_write_data;
  logic        table_accept;
  logic [19:0] table_read_data;
  logic        flow_request;
  logic [9:0]  flow_address;
  logic        flow_accept;
  logic [31:0] flow_read_data;
  logic        root_due;
  logic        overdue;
  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_done;
  logic [31:0] register_read_data;
  logic        register_error;

  // counter events
  logic        count_desc;
  logic        count_desc_flow0;
  logic        count_age_clamp;
  logic        count_order_clamp;
  logic        count_head;
  logic        count_head_flow0;
  logic        count_release;
  logic        count_tag;
  logic        count_profile;
  logic [2:0]  count_profile_index;

  drs_ingress #(
    .PROFILES (PROFILES)
  ) u_ingress (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .desc_now         (desc_now),
    .now              (now),
    .hold             (hold),
    .busy             (heap_busy | flow_init),
    .tag_space        (tag_space),
    .slot_phase       (slot_phase),
    .packet_cycle     (packet_cycle),
    .descriptor       (descriptor),
    .flow             (flow),
    .profile          (profile),
    .arrival          (arrival),
    .count_desc       (count_desc),
    .count_desc_flow0 (count_desc_flow0),
    .count_age_clamp  (count_age_clamp)
  );

  drs_delay #(
    .PROFILES (PROFILES)
  ) u_delay (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .packet_cycle     (packet_cycle),
    .profile          (profile),
    .profile_enable   (profile_enable),
    .seed_write       (delay_seed_write),
    .seed_data        (seed_data),
    .seed_state       (delay_seed_state),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_accept     (table_accept),
    .table_read_data  (table_read_data),
    .delay            (delay)
  );

  drs_jitter u_jitter (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .slot_phase          (slot_phase),
    .packet_cycle        (packet_cycle),
    .descriptor          (descriptor),
    .flow                (flow),
    .profile             (profile),
    .arrival             (arrival),
    .delay               (delay),
    .now                 (now),
    .profile_rho         (profile_rho),
    .profile_span        (profile_span),
    .profile_enable      (profile_enable),
    .seed_write          (jitter_seed_write),
    .seed_data           (seed_data),
    .seed_state          (jitter_seed_state),
    .flow_request        (flow_request),
    .flow_address        (flow_address),
    .flow_accept         (flow_accept),
    .flow_read_data      (flow_read_data),
    .tag_valid           (tag_valid),
    .tag_ready           (tag_ready),
    .tag_data            (tag_data),
    .tag_space           (tag_space),
    .init                (flow_init),
    .count_order_clamp   (count_order_clamp),
    .count_tag           (count_tag),
    .count_profile       (count_profile),
    .count_profile_index (count_profile_index)
  );

  drs_heap u_heap (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .now            (now),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_flow      (head_flow),
    .head_time      (head_time),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_flow       (rel_flow),
    .busy           (heap_busy),
    .hold           (hold),
    .root_due       (root_due),
    .overdue        (overdue),
    .cnt_head       (count_head),
    .cnt_head_flow0 (count_head_flow0),
    .cnt_release    (count_release)
  );

  drs_regs #(
    .PROFILES (PROFILES)
  ) u_regs (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .lookup_profile      (profile),
    .profile_rho         (profile_rho),
    .profile_span        (profile_span),
    .profile_enable      (profile_enable),
    .delay_seed_write    (delay_seed_write),
    .jitter_seed_write   (jitter_seed_write),
    .seed_data           (seed_data),
    .delay_seed_state    (delay_seed_state),
    .jitter_seed_state   (jitter_seed_state),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_accept        (table_accept),
    .table_read_data     (table_read_data),
    .flow_request        (flow_request),
    .flow_address        (flow_address),
    .flow_accept         (flow_accept),
    .flow_read_data      (flow_read_data),
    .init                (heap_busy | flow_init),
    .overdue             (overdue),
    .root_due            (root_due),
    .release_valid       (rel_valid),
    .release_ready       (rel_ready),
    .count_desc          (count_desc),
    .count_desc_flow0    (count_desc_flow0),
    .count_age_clamp     (count_age_clamp),
    .count_order_clamp   (count_order_clamp),
    .count_head          (count_head),
    .count_head_flow0    (count_head_flow0),
    .count_release       (count_release),
    .count_tag           (count_tag),
    .count_profile       (count_profile),
    .count_profile_index (count_profile_index)
  );

  drs_ring_node u_ring (
    .clk_ring            (clk_ring),
    .clk_core            (clk_core),
    .rst_ring_n          (rst_ring_n),
    .rst_core_n          (rst_core_n),
    .test_mode           (test_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_data       (ring_out_data),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

endmodule
