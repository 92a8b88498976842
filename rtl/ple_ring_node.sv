// ============================================================================
// ple_ring_node.sv    Register ring node with pass-through and access
// ============================================================================

module ple_ring_node
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        req_toggle,
  output logic        req_write,
  output logic [2:0]  req_space,
  output logic [15:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_refused,
  input  logic [63:0] ack_rdata,
  input  logic        bridge_ready
);

  // ==========================================================================
  // Packet format
  // ==========================================================================

  localparam logic [7:0] OPCODE_WRITE     = 8'h01;
  localparam logic [7:0] OPCODE_READ      = 8'h02;
  localparam logic [7:0] OPCODE_ENUMERATE = 8'h03;
  localparam logic [7:0] NODE_ALL         = 8'hff;

  localparam logic [4:0] BYTE_NODE        = 5'd1;
  localparam logic [4:0] BYTE_SPACE       = 5'd2;
  localparam logic [4:0] BYTE_ADDR_HIGH   = 5'd3;
  localparam logic [4:0] BYTE_ADDR_LOW    = 5'd4;
  localparam logic [4:0] BYTE_COUNT_HIGH  = 5'd5;
  localparam logic [4:0] BYTE_COUNT_LOW   = 5'd6;
  localparam logic [4:0] BYTE_DATA_FIRST  = 5'd13;
  localparam logic [4:0] BYTE_DATA_LAST   = 5'd20;

  localparam logic [2:0] SPACE_LOCAL      = 3'd0;
  localparam logic [7:0] WORD_LAST        = 8'(ROW_WORDS - 1);
  localparam logic [5:0] ROW_LAST         = 6'(ACTUATORS - 1);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    WORDS,
    STATUS,
    PASS
  } state_t;

  typedef enum logic [1:0] {
    KIND_WRITE,
    KIND_READ,
    KIND_ENUMERATE
  } kind_t;

  // Addresses that exist
  function automatic logic target_exists(
    input logic [2:0]  space,
    input logic [15:0] addr,
    input logic        write
  );
    case (space)
      SPACE_LOCAL: target_exists = (addr <= 16'd3) && !(write && addr <= 16'd1);
      SPACE_CORE:  target_exists = (addr <= 16'(REG_FRAME_COUNT)) && !(write && addr == 16'(REG_FRAME_COUNT));
      SPACE_COEF:  target_exists = (addr[15:14] == 2'b00) && (addr[13:8] <= ROW_LAST) && (addr[7:0] <= WORD_LAST);
      SPACE_GAINS: target_exists = (addr <= 16'd63);
      SPACE_STATE: target_exists = (addr <= 16'd63) && !write;
      SPACE_STEP:  target_exists = (addr <= 16'd511) && !write;
      default:     target_exists = 1'b0;
    endcase
  endfunction

  function automatic logic [7:0] saturating_add(
    input logic [7:0] value,
    input logic [1:0] increment
  );
    logic [8:0] sum;
    sum = {1'b0, value} + {7'd0, increment};
    saturating_add = sum[8] ? 8'hff : sum[7:0];
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        gated_clk;
  logic        armed;

  state_t      state;
  kind_t       kind;
  logic [4:0]  position;
  logic        addressed;
  logic [2:0]  space;
  logic        space_known;
  logic [15:0] address;
  logic [15:0] words_left;
  logic [2:0]  byte_index;
  logic [55:0] collect;
  logic [63:0] word;

  logic        outstanding;
  logic        owned;
  logic        counted;
  logic        packet_refused;
  logic        read_ok;
  logic        read_local;

  logic [7:0]  node_number;
  logic [7:0]  refused_count;
  logic [7:0]  packet_errors;

  // ==========================================================================
  // Byte decode
  // ==========================================================================

  logic        is_write;
  logic        is_read;
  logic        is_enumerate;
  logic        known_opcode;
  logic        packet_start;
  logic        packet_cut;
  logic        header_byte;
  logic        word_byte;
  logic        word_complete;
  logic        status_byte;
  logic        header_last;
  logic        words_follow;
  logic        read_data_byte;

  assign is_write     = (kind == KIND_WRITE);
  assign is_read      = (kind == KIND_READ);
  assign is_enumerate = (kind == KIND_ENUMERATE);

  assign known_opcode = (ring_in_data == OPCODE_WRITE) || (ring_in_data == OPCODE_READ) || (ring_in_data == OPCODE_ENUMERATE);
  assign packet_start = (state == IDLE) && armed && ring_in_frame;
  assign packet_cut   = !ring_in_frame && ((state == HEADER) || (state == WORDS) || (state == STATUS));

  assign header_byte    = (state == HEADER) && ring_in_frame;
  assign word_byte      = (state == WORDS) && ring_in_frame;
  assign word_complete  = word_byte && (byte_index == 3'd7);
  assign status_byte    = (state == STATUS) && ring_in_frame;
  assign read_data_byte = header_byte && is_read && (position >= BYTE_DATA_FIRST);

  assign header_last = (is_enumerate && position == BYTE_NODE)
                    || (is_write && position == BYTE_COUNT_LOW)
                    || (is_read && position == BYTE_DATA_LAST);
  assign words_follow = is_write && ({words_left[15:8], ring_in_data} != 16'd0);

  // ==========================================================================
  // Access decision
  // ==========================================================================

  logic        bridge_idle;
  logic        completion;
  logic        completion_refused;
  logic        read_launch_byte;
  logic        read_first_data;
  logic [15:0] access_addr;
  logic        access_event;
  logic        access_exists;
  logic        apply_local;
  logic        launch;
  logic        refuse_now;
  logic        read_abandon;
  logic        read_served;
  logic        clear_refused;
  logic        clear_errors;
  logic [1:0]  refusals;
  logic [15:0] next_address;

  assign bridge_idle        = (req_toggle == ack_toggle);
  assign completion         = outstanding && bridge_idle;
  assign completion_refused = completion && ack_refused;

  assign read_launch_byte = header_byte && is_read && (position == BYTE_ADDR_LOW);
  assign read_first_data  = header_byte && is_read && (position == BYTE_DATA_FIRST);

  assign access_addr   = is_read ? {address[15:8], ring_in_data} : address;
  assign access_event  = addressed && (word_complete || read_launch_byte);
  assign access_exists = space_known && target_exists(space, access_addr, is_write);
  assign apply_local   = access_event && access_exists && (space == SPACE_LOCAL);
  assign launch        = access_event && access_exists && (space != SPACE_LOCAL) && bridge_ready && bridge_idle;
  assign refuse_now    = access_event && !apply_local && !launch;

  // Read deadline at byte 13
  assign read_abandon = read_first_data && outstanding && owned && !completion;
  assign read_served  = completion && owned && is_read && !ack_refused;

  assign clear_refused = apply_local && is_write && !access_addr[0];
  assign clear_errors  = apply_local && is_write && access_addr[0];
  assign refusals      = {1'b0, refuse_now || read_abandon} + {1'b0, completion_refused && counted};

  assign next_address = (space == SPACE_COEF && address[7:0] == WORD_LAST)
                      ? {address[15:8] + 8'd1, 8'd0}
                      : address + 16'd1;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gate_enable;

  // The gate also opens during reset. A reset that is low from power-up has no
  // falling edge, so the gated registers are cleared only at a clock edge.
  assign gate_enable = ring_in_frame || (state != IDLE) || outstanding || !rst_n;

  ple_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Packet state
  // ==========================================================================

  state_t state_next;

  always_comb begin
    state_next = state;
    if (!ring_in_frame) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (armed) begin
            state_next = known_opcode ? HEADER : PASS;
          end
        end
        HEADER: begin
          if (header_last) begin
            state_next = words_follow ? WORDS : STATUS;
          end
        end
        WORDS: begin
          if (word_complete && words_left == 16'd1) begin
            state_next = STATUS;
          end
        end
        STATUS: begin
          state_next = PASS;
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      kind        <= KIND_WRITE;
      position    <= 5'd0;
      addressed   <= 1'b0;
      space       <= 3'd0;
      space_known <= 1'b0;
      address     <= 16'd0;
      words_left  <= 16'd0;
      byte_index  <= 3'd0;
      collect     <= 56'd0;
      node_number <= 8'd0;
    end else begin
      state <= state_next;

      // Opcode
      if (packet_start) begin
        kind      <= (ring_in_data == OPCODE_READ) ? KIND_READ
                   : (ring_in_data == OPCODE_ENUMERATE) ? KIND_ENUMERATE
                   : KIND_WRITE;
        position  <= BYTE_NODE;
        addressed <= 1'b0;
      end

      // Header fields
      if (header_byte) begin
        position <= position + 5'd1;
        case (position)
          BYTE_NODE: begin
            if (is_enumerate) begin
              node_number <= ring_in_data;
              addressed   <= 1'b1;
            end else begin
              addressed <= (ring_in_data == NODE_ALL) ? is_write : (ring_in_data == node_number);
            end
          end
          BYTE_SPACE: begin
            space       <= ring_in_data[2:0];
            space_known <= (ring_in_data[7:3] == 5'd0);
          end
          BYTE_ADDR_HIGH: begin
            address[15:8] <= ring_in_data;
          end
          BYTE_ADDR_LOW: begin
            address[7:0] <= ring_in_data;
          end
          BYTE_COUNT_HIGH: begin
            words_left[15:8] <= ring_in_data;
          end
          BYTE_COUNT_LOW: begin
            words_left[7:0] <= ring_in_data;
            byte_index      <= 3'd0;
          end
          default: begin
          end
        endcase
      end

      // Data words
      if (word_byte) begin
        byte_index <= byte_index + 3'd1;
        collect    <= {collect[47:0], ring_in_data};
      end
      if (word_complete) begin
        words_left <= words_left - 16'd1;
        address    <= next_address;
      end
    end
  end

  // ==========================================================================
  // Bridge request
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle  <= 1'b0;
      req_write   <= 1'b0;
      req_space   <= 3'd0;
      req_addr    <= 16'd0;
      word        <= 64'd0;
      outstanding <= 1'b0;
      owned       <= 1'b0;
      counted     <= 1'b0;
    end else begin
      if (launch) begin
        req_toggle  <= !req_toggle;
        req_write   <= is_write;
        req_space   <= space;
        req_addr    <= access_addr;
        outstanding <= 1'b1;
        owned       <= 1'b1;
        counted     <= 1'b1;
      end else begin
        if (completion) begin
          outstanding <= 1'b0;
        end
        if (completion || read_abandon || status_byte || packet_cut) begin
          owned <= 1'b0;
        end
        if (completion || read_abandon) begin
          counted <= 1'b0;
        end
      end

      // The word register holds write data until the answer, then read data
      if (launch && is_write) begin
        word <= {collect, ring_in_data};
      end else if (read_served) begin
        word <= ack_rdata;
      end
    end
  end

  assign req_wdata = word;

  // ==========================================================================
  // Packet result and counters
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_refused <= 1'b0;
      read_ok        <= 1'b0;
      read_local     <= 1'b0;
      refused_count  <= 8'd0;
      packet_errors  <= 8'd0;
    end else begin
      if (packet_start) begin
        packet_refused <= 1'b0;
        read_ok        <= 1'b0;
        read_local     <= 1'b0;
      end else begin
        if (refuse_now || read_abandon || (completion_refused && owned)) begin
          packet_refused <= 1'b1;
        end
        if (read_served || (apply_local && is_read)) begin
          read_ok <= 1'b1;
        end
        if (apply_local && is_read) begin
          read_local <= 1'b1;
        end
      end

      // A refusal in the same cycle as the clearing write is kept
      if (clear_refused) begin
        refused_count <= saturating_add(8'd0, refusals);
      end else if (refusals != 2'd0) begin
        refused_count <= saturating_add(refused_count, refusals);
      end

      if (clear_errors) begin
        packet_errors <= 8'd0;
      end else if (packet_cut) begin
        packet_errors <= saturating_add(packet_errors, 2'd1);
      end
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  logic [7:0]  local_value;
  logic [2:0]  data_index;
  logic [63:0] read_word;
  logic [7:0]  read_byte;
  logic        number_byte;
  logic        data_replace;
  logic        status_mark;
  logic        status_refused;
  logic [7:0]  out_byte;

  always_comb begin
    case (address[1:0])
      2'd0:    local_value = node_number;
      2'd1:    local_value = {6'd0, bridge_idle, bridge_ready};
      2'd2:    local_value = refused_count;
      default: local_value = packet_errors;
    endcase
  end

  // Bytes 13 to 20 carry word bytes 7 down to 0
  assign data_index = position[2:0] - 3'd5;
  assign read_word  = completion ? ack_rdata : word;
  assign read_byte  = !read_local ? read_word[8 * (7 - data_index) +: 8]
                    : (position == BYTE_DATA_LAST) ? local_value
                    : 8'h00;

  assign number_byte    = header_byte && is_enumerate && (position == BYTE_NODE);
  assign data_replace   = read_data_byte && addressed && (read_ok || read_served);
  assign status_mark    = status_byte && addressed;
  assign status_refused = packet_refused || (completion_refused && owned);

  always_comb begin
    out_byte = ring_in_data;
    if (number_byte) begin
      out_byte = ring_in_data + 8'd1;
    end
    if (data_replace) begin
      out_byte = read_byte;
    end
    if (status_mark) begin
      out_byte = ring_in_data | {6'd0, status_refused, !status_refused};
    end
  end

  // The forwarding register runs on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      armed          <= armed || !ring_in_frame;
      ring_out_frame <= armed && ring_in_frame;
      ring_out_data  <= armed ? out_byte : 8'h00;
    end
  end

endmodule
