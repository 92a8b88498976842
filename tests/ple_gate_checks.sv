// ============================================================================
// ple_gate_checks.sv    Hold checks of every clock gate of the block
// ============================================================================

// Each check is bound into the unit that holds the gate and names every
// register that the gate clocks, with its width, in the order of the
// concatenation. The reset is the one that clears the group.

bind ple ple_gate_resets u_gate_resets (
  .rst_n      (rst_n),
  .ring_rst_n (ring_rst_n)
);

// ============================================================================
// MAC lanes
// ============================================================================

bind ple_mac_lane ple_gate_hold #(
  .GATE      ("u_clock_gate"),
  .REGISTERS({"slot_1:1 bank_1:2 address_1:9 first_1:1 last_1:1 row_1:4 slot_2:1 bank_2:2 first_2:1 ",
              "last_2:1 row_2:4 word_valid:1 word_phase:2 coef:16 step:16 operand_valid:1 ",
              "operand_first:1 operand_last:1 operand_row:4 partial_high:24 partial_low:25 ",
              "partial_valid:1 partial_first:1 partial_last:1 partial_row:4 product:32 ",
              "product_valid:1 product_first:1 product_last:1 product_row:4 acc:40 acc_wrapped:1 ",
              "acc_sign:1 acc_last:1 acc_row:4 result_pending:1 overflow:1 ring_pending:1 ",
              "ring_read_stage:2 ring_select:2 ring_done:1"}),
  .WIDTH     ($bits({slot_1, bank_1, address_1, first_1, last_1, row_1, slot_2, bank_2, first_2, last_2,
                   row_2, word_valid, word_phase, coef, step, operand_valid, operand_first,
                   operand_last, operand_row, partial_high, partial_low, partial_valid, partial_first,
                   partial_last, partial_row, product, product_valid, product_first, product_last,
                   product_row, acc, acc_wrapped, acc_sign, acc_last, acc_row, result_pending,
                   overflow, ring_pending, ring_read_stage, ring_select, ring_done}))
) u_clock_gate_hold (
  .clk     (u_clock_gate.clk),
  .enable  (u_clock_gate.enable),
  .scan_en (u_clock_gate.scan_en),
  .reset_n (rst_n),
  .value   ({slot_1, bank_1, address_1, first_1, last_1, row_1, slot_2, bank_2, first_2, last_2,
              row_2, word_valid, word_phase, coef, step, operand_valid, operand_first,
              operand_last, operand_row, partial_high, partial_low, partial_valid, partial_first,
              partial_last, partial_row, product, product_valid, product_first, product_last,
              product_row, acc, acc_wrapped, acc_sign, acc_last, acc_row, result_pending,
              overflow, ring_pending, ring_read_stage, ring_select, ring_done})
);

bind ple_mac_lane ple_gate_hold #(
  .GATE      ("u_word_gate"),
  .REGISTERS("coef_word:64 step_word:64 word_first:1 word_last:1 word_row:4"),
  .WIDTH     ($bits({coef_word, step_word, word_first, word_last, word_row}))
) u_word_gate_hold (
  .clk     (u_word_gate.clk),
  .enable  (u_word_gate.enable),
  .scan_en (u_word_gate.scan_en),
  .reset_n (rst_n),
  .value   ({coef_word, step_word, word_first, word_last, word_row})
);

bind ple_mac_lane ple_gate_hold #(
  .GATE      ("u_result_gate"),
  .REGISTERS("result:40 result_row:4"),
  .WIDTH     ($bits({result, result_row}))
) u_result_gate_hold (
  .clk     (u_result_gate.clk),
  .enable  (u_result_gate.enable),
  .scan_en (u_result_gate.scan_en),
  .reset_n (rst_n),
  .value   ({result, result_row})
);

bind ple_mac_lane ple_gate_hold #(
  .GATE      ("u_ring_read_gate"),
  .REGISTERS("ring_read_data:64"),
  .WIDTH     ($bits({ring_read_data}))
) u_ring_read_gate_hold (
  .clk     (u_ring_read_gate.clk),
  .enable  (u_ring_read_gate.enable),
  .scan_en (u_ring_read_gate.scan_en),
  .reset_n (rst_n),
  .value   ({ring_read_data})
);

// ============================================================================
// Feedforward engine
// ============================================================================

bind ple_feedforward ple_gate_hold #(
  .GATE      ("u_slot_sequence_gate"),
  .REGISTERS("buffer:1 slot_word:8 slot_row:4 slot_bank:2 slot_address:9 slot_first:1 slot_last:1"),
  .WIDTH     ($bits({buffer, slot_word, slot_row, slot_bank, slot_address, slot_first, slot_last}))
) u_slot_sequence_gate_hold (
  .clk     (u_slot_sequence_gate.clk),
  .enable  (u_slot_sequence_gate.enable),
  .scan_en (u_slot_sequence_gate.scan_en),
  .reset_n (rst_n),
  .value   ({buffer, slot_word, slot_row, slot_bank, slot_address, slot_first, slot_last})
);

bind ple_feedforward ple_gate_hold #(
  .GATE      ("u_result_bus_gate"),
  .REGISTERS("result_is_step:1 result_row:6 result_data:64"),
  .WIDTH     ($bits({result_is_step, result_row, result_data}))
) u_result_bus_gate_hold (
  .clk     (u_result_bus_gate.clk),
  .enable  (u_result_bus_gate.enable),
  .scan_en (u_result_bus_gate.scan_en),
  .reset_n (rst_n),
  .value   ({result_is_step, result_row, result_data})
);

bind ple_feedforward ple_gate_hold #(
  .GATE      ("u_ring_return_gate"),
  .REGISTERS("coef_rdata:64"),
  .WIDTH     ($bits({coef_rdata}))
) u_ring_return_gate_hold (
  .clk     (u_ring_return_gate.clk),
  .enable  (u_ring_return_gate.enable),
  .scan_en (u_ring_return_gate.scan_en),
  .reset_n (rst_n),
  .value   ({coef_rdata})
);

// ============================================================================
// PD pipeline
// ============================================================================

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_clock_gate"),
  .REGISTERS({"valid_1:1 valid_2:1 valid_3:1 valid_4:1 valid_5:1 valid_6:1 valid_7:1 valid_8:1 ",
              "state_read:1 gains_read:1 pass_active:1 force_valid:1 result_in_valid:1 ",
              "commit_done:1 own_step_request:1 fifo_count:2 fifo_head:1 stage_phase:1 ",
              "result_credit:1 ring_pending:1 ring_stage:2 ring_from_state:1 memory_done:1"}),
  .WIDTH     ($bits({valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7, valid_8, state_read,
                   gains_read, pass_active, force_valid, result_in_valid, commit_done,
                   own_step_request, fifo_count, fifo_head, stage_phase, result_credit, ring_pending,
                   ring_stage, ring_from_state, memory_done}))
) u_clock_gate_hold (
  .clk     (u_clock_gate.clk),
  .enable  (u_clock_gate.enable),
  .scan_en (u_clock_gate.scan_en),
  .reset_n (rst_n),
  .value   ({valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7, valid_8, state_read,
              gains_read, pass_active, force_valid, result_in_valid, commit_done,
              own_step_request, fifo_count, fifo_head, stage_phase, result_credit, ring_pending,
              ring_stage, ring_from_state, memory_done})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_sample_data_gate"),
  .REGISTERS("sample_data:64"),
  .WIDTH     ($bits({sample_data}))
) u_sample_data_gate_hold (
  .clk     (u_sample_data_gate.clk),
  .enable  (u_sample_data_gate.enable),
  .scan_en (u_sample_data_gate.scan_en),
  .reset_n (rst_n),
  .value   ({sample_data})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_sample_buffer_gate"),
  .REGISTERS("sample_buffer:576"),
  .WIDTH     ($bits({{>>{sample_buffer}}}))
) u_sample_buffer_gate_hold (
  .clk     (u_sample_buffer_gate.clk),
  .enable  (u_sample_buffer_gate.enable),
  .scan_en (u_sample_buffer_gate.scan_en),
  .reset_n (rst_n),
  .value   ({{>>{sample_buffer}}})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_read_word_gate"),
  .REGISTERS("state_word:64 gains_word:64"),
  .WIDTH     ($bits({state_word, gains_word}))
) u_read_word_gate_hold (
  .clk     (u_read_word_gate.clk),
  .enable  (u_read_word_gate.enable),
  .scan_en (u_read_word_gate.scan_en),
  .reset_n (rst_n),
  .value   ({state_word, gains_word})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_1_gate"),
  .REGISTERS("issue_actuator:6 actuator_1:6 sampled_1:1 sample_1:16"),
  .WIDTH     ($bits({issue_actuator, actuator_1, sampled_1, sample_1}))
) u_stage_1_gate_hold (
  .clk     (u_stage_1_gate.clk),
  .enable  (u_stage_1_gate.enable),
  .scan_en (u_stage_1_gate.scan_en),
  .reset_n (rst_n),
  .value   ({issue_actuator, actuator_1, sampled_1, sample_1})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_2_gate"),
  .REGISTERS("actuator_2:6 sampled_2:1 sample_2:16"),
  .WIDTH     ($bits({actuator_2, sampled_2, sample_2}))
) u_stage_2_gate_hold (
  .clk     (u_stage_2_gate.clk),
  .enable  (u_stage_2_gate.enable),
  .scan_en (u_stage_2_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_2, sampled_2, sample_2})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_3_gate"),
  .REGISTERS({"actuator_3:6 sampled_3:1 error_3:17 difference_3:18 kp_3:16 kd_3:16 bias_3:16 ",
              "limit_3:16 ff_3:32"}),
  .WIDTH     ($bits({actuator_3, sampled_3, error_3, difference_3, kp_3, kd_3, bias_3, limit_3, ff_3}))
) u_stage_3_gate_hold (
  .clk     (u_stage_3_gate.clk),
  .enable  (u_stage_3_gate.enable),
  .scan_en (u_stage_3_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_3, sampled_3, error_3, difference_3, kp_3, kd_3, bias_3, limit_3, ff_3})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_4_gate"),
  .REGISTERS({"actuator_4:6 sampled_4:1 kp_high_4:25 kp_low_4:26 kd_high_4:26 kd_low_4:27 bias_4:16 ",
              "limit_4:16 ff_4:32"}),
  .WIDTH     ($bits({actuator_4, sampled_4, kp_high_4, kp_low_4, kd_high_4, kd_low_4, bias_4, limit_4,
                   ff_4}))
) u_stage_4_gate_hold (
  .clk     (u_stage_4_gate.clk),
  .enable  (u_stage_4_gate.enable),
  .scan_en (u_stage_4_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_4, sampled_4, kp_high_4, kp_low_4, kd_high_4, kd_low_4, bias_4, limit_4,
              ff_4})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_5_gate"),
  .REGISTERS("actuator_5:6 sampled_5:1 kp_term_5:33 kd_term_5:34 bias_5:16 limit_5:16 ff_5:32"),
  .WIDTH     ($bits({actuator_5, sampled_5, kp_term_5, kd_term_5, bias_5, limit_5, ff_5}))
) u_stage_5_gate_hold (
  .clk     (u_stage_5_gate.clk),
  .enable  (u_stage_5_gate.enable),
  .scan_en (u_stage_5_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_5, sampled_5, kp_term_5, kd_term_5, bias_5, limit_5, ff_5})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_6_gate"),
  .REGISTERS("actuator_6:6 sampled_6:1 pd_term_6:35 ff_term_6:32 bias_6:16 limit_6:16"),
  .WIDTH     ($bits({actuator_6, sampled_6, pd_term_6, ff_term_6, bias_6, limit_6}))
) u_stage_6_gate_hold (
  .clk     (u_stage_6_gate.clk),
  .enable  (u_stage_6_gate.enable),
  .scan_en (u_stage_6_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_6, sampled_6, pd_term_6, ff_term_6, bias_6, limit_6})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_7_gate"),
  .REGISTERS("actuator_7:6 sampled_7:1 drive_7:37 limit_7:16"),
  .WIDTH     ($bits({actuator_7, sampled_7, drive_7, limit_7}))
) u_stage_7_gate_hold (
  .clk     (u_stage_7_gate.clk),
  .enable  (u_stage_7_gate.enable),
  .scan_en (u_stage_7_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_7, sampled_7, drive_7, limit_7})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_stage_8_gate"),
  .REGISTERS("actuator_8:6 force_8:16"),
  .WIDTH     ($bits({actuator_8, force_8}))
) u_stage_8_gate_hold (
  .clk     (u_stage_8_gate.clk),
  .enable  (u_stage_8_gate.enable),
  .scan_en (u_stage_8_gate.scan_en),
  .reset_n (rst_n),
  .value   ({actuator_8, force_8})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_force_gate"),
  .REGISTERS("force_collect:48 force_first:1 force_data:64"),
  .WIDTH     ($bits({force_collect, force_first, force_data}))
) u_force_gate_hold (
  .clk     (u_force_gate.clk),
  .enable  (u_force_gate.enable),
  .scan_en (u_force_gate.scan_en),
  .reset_n (rst_n),
  .value   ({force_collect, force_first, force_data})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_result_input_gate"),
  .REGISTERS("result_in_step:1 result_in_row:6 result_in_data:64"),
  .WIDTH     ($bits({result_in_step, result_in_row, result_in_data}))
) u_result_input_gate_hold (
  .clk     (u_result_input_gate.clk),
  .enable  (u_result_input_gate.enable),
  .scan_en (u_result_input_gate.scan_en),
  .reset_n (rst_n),
  .value   ({result_in_step, result_in_row, result_in_data})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_commit_gate"),
  .REGISTERS({"commit_state:2 commit_pair:5 commit_slot:3 commit_buffer:1 own_step:64 ",
              "own_step_address:9 stage_high:64 stage_low:64 commit_word:64"}),
  .WIDTH     ($bits({commit_state, commit_pair, commit_slot, commit_buffer, own_step, own_step_address,
                   stage_high, stage_low, commit_word}))
) u_commit_gate_hold (
  .clk     (u_commit_gate.clk),
  .enable  (u_commit_gate.enable),
  .scan_en (u_commit_gate.scan_en),
  .reset_n (rst_n),
  .value   ({commit_state, commit_pair, commit_slot, commit_buffer, own_step, own_step_address,
              stage_high, stage_low, commit_word})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_fifo_gate"),
  .REGISTERS("fifo_row:12 fifo_data:80 fifo_tail:1"),
  .WIDTH     ($bits({{>>{fifo_row}}, {>>{fifo_data}}, fifo_tail}))
) u_fifo_gate_hold (
  .clk     (u_fifo_gate.clk),
  .enable  (u_fifo_gate.enable),
  .scan_en (u_fifo_gate.scan_en),
  .reset_n (rst_n),
  .value   ({{>>{fifo_row}}, {>>{fifo_data}}, fifo_tail})
);

bind ple_pd_pipeline ple_gate_hold #(
  .GATE      ("u_ring_read_gate"),
  .REGISTERS("memory_rdata:64"),
  .WIDTH     ($bits({memory_rdata}))
) u_ring_read_gate_hold (
  .clk     (u_ring_read_gate.clk),
  .enable  (u_ring_read_gate.enable),
  .scan_en (u_ring_read_gate.scan_en),
  .reset_n (rst_n),
  .value   ({memory_rdata})
);

// ============================================================================
// Loop sequencer
// ============================================================================

bind ple_sequencer ple_gate_hold #(
  .GATE      ("u_schedule_gate"),
  .REGISTERS({"clear_active:1 clear_address:9 core_ready:1 index_restart:1 align_late:1 tick_phase:2 ",
              "product_running:1 product_finished:1 running_buffer:1 finished_buffer:1 ",
              "ticks_running:2 product_buffer:1 apply_buffer:1 frame_count:16"}),
  .WIDTH     ($bits({clear_active, clear_address, core_ready, index_restart, align_late, tick_phase, product_running,
                   product_finished, running_buffer, finished_buffer, ticks_running, product_buffer,
                   apply_buffer, frame_count}))
) u_schedule_gate_hold (
  .clk     (u_schedule_gate.clk),
  .enable  (u_schedule_gate.enable),
  .scan_en (u_schedule_gate.scan_en),
  .reset_n (rst_n),
  .value   ({clear_active, clear_address, core_ready, index_restart, align_late, tick_phase, product_running,
              product_finished, running_buffer, finished_buffer, ticks_running, product_buffer,
              apply_buffer, frame_count})
);

bind ple_sequencer ple_gate_hold #(
  .GATE      ("u_access_gate"),
  .REGISTERS({"access_state:2 target:3 row_lane:4 row_in_lane:4 word_in_bank:8 word_bank:2 ",
              "acc_refused:1 acc_rdata:64 coef_write:1 coef_bank:4 coef_address:9 memory_state:1 ",
              "memory_write:1 memory_address:6 step_address:9 loop_enable:1 frame_enable:1 ",
              "base_beat:8 gain_shift:5 ff_shift:5 hop_offset:12 hop_reduced:12 align_written:12 ",
              "align_reduced:12"}),
  .WIDTH     ($bits({access_state, target, row_lane, row_in_lane, word_in_bank, word_bank, acc_refused,
                   acc_rdata, coef_write, coef_bank, coef_address, memory_state, memory_write,
                   memory_address, step_address, loop_enable, frame_enable, base_beat, gain_shift,
                   ff_shift, hop_offset, hop_reduced, align_written, align_reduced}))
) u_access_gate_hold (
  .clk     (u_access_gate.clk),
  .enable  (u_access_gate.enable),
  .scan_en (u_access_gate.scan_en),
  .reset_n (rst_n),
  .value   ({access_state, target, row_lane, row_in_lane, word_in_bank, word_bank, acc_refused,
              acc_rdata, coef_write, coef_bank, coef_address, memory_state, memory_write,
              memory_address, step_address, loop_enable, frame_enable, base_beat, gain_shift,
              ff_shift, hop_offset, hop_reduced, align_written, align_reduced})
);

// ============================================================================
// Ring bridge
// ============================================================================

bind ple_ring_bridge ple_gate_hold #(
  .GATE      ("u_request_gate"),
  .REGISTERS("acc_write:1 acc_space:3 acc_addr:16 acc_wdata:64"),
  .WIDTH     ($bits({acc_write, acc_space, acc_addr, acc_wdata}))
) u_request_gate_hold (
  .clk     (u_request_gate.clk),
  .enable  (u_request_gate.enable),
  .scan_en (u_request_gate.scan_en),
  .reset_n (core_half_rst_n),
  .value   ({acc_write, acc_space, acc_addr, acc_wdata})
);

bind ple_ring_bridge ple_gate_hold #(
  .GATE      ("u_response_gate"),
  .REGISTERS("rdata_hold:64"),
  .WIDTH     ($bits({rdata_hold}))
) u_response_gate_hold (
  .clk     (u_response_gate.clk),
  .enable  (u_response_gate.enable),
  .scan_en (u_response_gate.scan_en),
  .reset_n (core_half_rst_n),
  .value   ({rdata_hold})
);

// ============================================================================
// Command receiver
// ============================================================================

bind ple_command_receiver ple_gate_hold #(
  .GATE      ("u_clock_gate"),
  .REGISTERS("frame_error:1 own_pending:1 ring_pending:1 read_tag:2 own_step_valid:1 ring_done:1"),
  .WIDTH     ($bits({frame_error, own_pending, ring_pending, read_tag, own_step_valid, ring_done}))
) u_clock_gate_hold (
  .clk     (u_clock_gate.clk),
  .enable  (u_clock_gate.enable),
  .scan_en (u_clock_gate.scan_en),
  .reset_n (rst_n),
  .value   ({frame_error, own_pending, ring_pending, read_tag, own_step_valid, ring_done})
);

bind ple_command_receiver ple_gate_hold #(
  .GATE      ("u_beat_gate"),
  .REGISTERS("beat_data:64"),
  .WIDTH     ($bits({beat_data}))
) u_beat_gate_hold (
  .clk     (u_beat_gate.clk),
  .enable  (u_beat_gate.enable),
  .scan_en (u_beat_gate.scan_en),
  .reset_n (rst_n),
  .value   ({beat_data})
);

bind ple_command_receiver ple_gate_hold #(
  .GATE      ("u_fill_gate"),
  .REGISTERS("state:6 filling:1 fill_buffer:1 beat_count:8 last_filled:1 full_first:1"),
  .WIDTH     ($bits({{>>{state}}, filling, fill_buffer, beat_count, last_filled, full_first}))
) u_fill_gate_hold (
  .clk     (u_fill_gate.clk),
  .enable  (u_fill_gate.enable),
  .scan_en (u_fill_gate.scan_en),
  .reset_n (rst_n),
  .value   ({{>>{state}}, filling, fill_buffer, beat_count, last_filled, full_first})
);

bind ple_command_receiver ple_gate_hold #(
  .GATE      ("u_own_address_gate"),
  .REGISTERS("own_address:9"),
  .WIDTH     ($bits({own_address}))
) u_own_address_gate_hold (
  .clk     (u_own_address_gate.clk),
  .enable  (u_own_address_gate.enable),
  .scan_en (u_own_address_gate.scan_en),
  .reset_n (rst_n),
  .value   ({own_address})
);

bind ple_command_receiver ple_gate_hold #(
  .GATE      ("u_read_data_gate"),
  .REGISTERS("step_read_data:64"),
  .WIDTH     ($bits({step_read_data}))
) u_read_data_gate_hold (
  .clk     (u_read_data_gate.clk),
  .enable  (u_read_data_gate.enable),
  .scan_en (u_read_data_gate.scan_en),
  .reset_n (rst_n),
  .value   ({step_read_data})
);

// ============================================================================
// Ring node
// ============================================================================

bind ple_ring_node ple_gate_hold #(
  .GATE      ("u_clock_gate"),
  .REGISTERS({"state:3 kind:2 position:5 addressed:1 space:3 space_known:1 address:16 words_left:16 ",
              "byte_index:3 collect:56 node_number:8 req_toggle:1 req_write:1 req_space:3 ",
              "req_addr:16 word:64 outstanding:1 owned:1 counted:1 packet_refused:1 read_ok:1 ",
              "read_local:1 refused_count:8 packet_errors:8"}),
  .WIDTH     ($bits({state, kind, position, addressed, space, space_known, address, words_left,
                   byte_index, collect, node_number, req_toggle, req_write, req_space, req_addr, word,
                   outstanding, owned, counted, packet_refused, read_ok, read_local, refused_count,
                   packet_errors}))
) u_clock_gate_hold (
  .clk     (u_clock_gate.clk),
  .enable  (u_clock_gate.enable),
  .scan_en (u_clock_gate.scan_en),
  .reset_n (rst_n),
  .value   ({state, kind, position, addressed, space, space_known, address, words_left,
              byte_index, collect, node_number, req_toggle, req_write, req_space, req_addr, word,
              outstanding, owned, counted, packet_refused, read_ok, read_local, refused_count,
              packet_errors})
);
