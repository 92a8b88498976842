// ============================================================================
// ple.sv    Top level of the position-loop engine
// ============================================================================

module ple #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        sense_valid,
  input  logic [63:0] sense_data,
  output logic        sense_tick,
  output logic        force_valid,
  output logic        force_first,
  output logic [63:0] force_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_domain_clk;
  logic ring_domain_rst_n;

  ple_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ple_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_domain_clk)
  );

  ple_reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Ring node and bridge
  // ==========================================================================

  logic        ring_req_toggle;
  logic        ring_req_write;
  logic [2:0]  ring_req_space;
  logic [15:0] ring_req_addr;
  logic [63:0] ring_req_wdata;
  logic        ring_ack_toggle;
  logic        ring_ack_refused;
  logic [63:0] ring_ack_rdata;
  logic        ring_bridge_ready;
  logic        core_ready;
  logic        acc_valid;
  logic        acc_write;
  logic [2:0]  acc_space;
  logic [15:0] acc_addr;
  logic [63:0] acc_wdata;
  logic        acc_done;
  logic        acc_refused;
  logic [63:0] acc_rdata;

  ple_ring_node u_ring_node (
    .clk            (ring_domain_clk),
    .rst_n          (ring_domain_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req_toggle     (ring_req_toggle),
    .req_write      (ring_req_write),
    .req_space      (ring_req_space),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack_toggle     (ring_ack_toggle),
    .ack_refused    (ring_ack_refused),
    .ack_rdata      (ring_ack_rdata),
    .bridge_ready   (ring_bridge_ready)
  );

  ple_ring_bridge u_ring_bridge (
    .clk               (clk),
    .ring_clk          (ring_domain_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ring_req_toggle   (ring_req_toggle),
    .ring_req_write    (ring_req_write),
    .ring_req_space    (ring_req_space),
    .ring_req_addr     (ring_req_addr),
    .ring_req_wdata    (ring_req_wdata),
    .ring_ack_toggle   (ring_ack_toggle),
    .ring_ack_refused  (ring_ack_refused),
    .ring_ack_rdata    (ring_ack_rdata),
    .ring_bridge_ready (ring_bridge_ready),
    .core_ready        (core_ready),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_space         (acc_space),
    .acc_addr          (acc_addr),
    .acc_wdata_held    (acc_wdata),
    .acc_done          (acc_done),
    .acc_refused       (acc_refused),
    .acc_rdata         (acc_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        clear_active;
  logic [8:0]  clear_address;
  logic        tick;
  logic        loop_enable;
  logic        frame_enable;
  logic [7:0]  base_beat;
  logic [4:0]  gain_shift;
  logic [4:0]  ff_shift;
  logic        frame_waiting;
  logic        frame_waiting_buffer;
  logic        frame_error;
  logic        product_start;
  logic        product_buffer;
  logic        apply;
  logic        apply_buffer;
  logic        buffer_release;
  logic        product_done;
  logic        acc_overflow;
  logic        commit_done;
  logic        window_miss;
  logic        coef_request;
  logic        coef_write;
  logic [3:0]  coef_bank;
  logic [8:0]  coef_address;
  logic        coef_done;
  logic [63:0] coef_rdata;
  logic        memory_request;
  logic        memory_state;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic        memory_done;
  logic [63:0] memory_rdata;
  logic        step_request;
  logic [8:0]  step_address;
  logic        step_done;
  logic [63:0] step_read_data;

  ple_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .tick                 (tick),
    .loop_enable          (loop_enable),
    .frame_enable         (frame_enable),
    .base_beat            (base_beat),
    .gain_shift           (gain_shift),
    .ff_shift             (ff_shift),
    .frame_waiting        (frame_waiting),
    .frame_waiting_buffer (frame_waiting_buffer),
    .frame_error          (frame_error),
    .product_start        (product_start),
    .product_buffer       (product_buffer),
    .apply                (apply),
    .apply_buffer         (apply_buffer),
    .buffer_release       (buffer_release),
    .product_done         (product_done),
    .acc_overflow         (acc_overflow),
    .commit_done          (commit_done),
    .window_miss          (window_miss),
    .acc_valid            (acc_valid),
    .acc_write            (acc_write),
    .acc_space            (acc_space),
    .acc_addr             (acc_addr),
    .register_wdata       (acc_wdata[12:0]),
    .acc_done             (acc_done),
    .acc_refused          (acc_refused),
    .acc_rdata            (acc_rdata),
    .coef_request         (coef_request),
    .coef_write           (coef_write),
    .coef_bank            (coef_bank),
    .coef_address         (coef_address),
    .coef_done            (coef_done),
    .coef_rdata           (coef_rdata),
    .memory_request       (memory_request),
    .memory_state         (memory_state),
    .memory_write         (memory_write),
    .memory_address       (memory_address),
    .memory_done          (memory_done),
    .memory_rdata         (memory_rdata),
    .step_request         (step_request),
    .step_address         (step_address),
    .step_done            (step_done),
    .step_rdata           (step_read_data)
  );

  // ==========================================================================
  // Command receiver
  // ==========================================================================

  logic       engine_read;
  logic [8:0] engine_address;
  logic       own_step_request;
  logic [8:0] own_step_address;
  logic       own_step_valid;

  ple_command_receiver u_receiver (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_last             (cmd_last),
    .cmd_data             (cmd_data),
    .cmd_ready            (cmd_ready),
    .core_ready           (core_ready),
    .frame_enable         (frame_enable),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .product_start        (product_start),
    .product_buffer       (product_buffer),
    .apply                (apply),
    .apply_buffer         (apply_buffer),
    .buffer_release       (buffer_release),
    .frame_waiting        (frame_waiting),
    .frame_waiting_buffer (frame_waiting_buffer),
    .frame_error          (frame_error),
    .engine_read          (engine_read),
    .engine_address       (engine_address),
    .own_step_request     (own_step_request),
    .own_step_address     (own_step_address),
    .ring_request         (step_request),
    .ring_address         (step_address),
    .ring_done            (step_done),
    .own_step_valid       (own_step_valid),
    .step_read_data       (step_read_data)
  );

  // ==========================================================================
  // Feedforward engine
  // ==========================================================================

  logic        result_valid;
  logic        result_is_step;
  logic [5:0]  result_row;
  logic [63:0] result_data;
  logic        result_credit;

  ple_feedforward #(
    .LANES (LANES)
  ) u_feedforward (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear_active   (clear_active),
    .clear_address  (clear_address),
    .product_start  (product_start),
    .product_buffer (product_buffer),
    .product_done   (product_done),
    .acc_overflow   (acc_overflow),
    .engine_read    (engine_read),
    .engine_address (engine_address),
    .step_read_data (step_read_data),
    .own_step_valid (own_step_valid),
    .result_valid   (result_valid),
    .result_is_step (result_is_step),
    .result_row     (result_row),
    .result_data    (result_data),
    .result_credit  (result_credit),
    .coef_request   (coef_request),
    .coef_write     (coef_write),
    .coef_bank      (coef_bank),
    .coef_address   (coef_address),
    .coef_wdata     (acc_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata)
  );

  // ==========================================================================
  // PD pipeline
  // ==========================================================================

  ple_pd_pipeline u_pd (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .sense_valid      (sense_valid),
    .sense_data       (sense_data),
    .sense_tick       (sense_tick),
    .force_valid      (force_valid),
    .force_first      (force_first),
    .force_data       (force_data),
    .tick             (tick),
    .loop_enable      (loop_enable),
    .base_beat        (base_beat),
    .gain_shift       (gain_shift),
    .ff_shift         (ff_shift),
    .clear_active     (clear_active),
    .clear_address    (clear_address[5:0]),
    .apply            (apply),
    .apply_buffer     (apply_buffer),
    .commit_done      (commit_done),
    .window_miss      (window_miss),
    .own_step_request (own_step_request),
    .own_step_address (own_step_address),
    .result_valid     (result_valid),
    .result_is_step   (result_is_step),
    .result_row       (result_row),
    .result_data      (result_data),
    .result_credit    (result_credit),
    .memory_request   (memory_request),
    .memory_state     (memory_state),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_wdata     (acc_wdata),
    .memory_done      (memory_done),
    .memory_rdata     (memory_rdata)
  );

endmodule
