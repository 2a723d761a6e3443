module cfg_decoder
  import flit_dll_pkg::*;
#(
  parameter int FAULT_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst,

  // host stream
  input  logic [63:0]  host_in_data,
  input  logic         host_in_valid,
  input  logic         host_in_first,
  output logic         host_in_ready,
  output logic [63:0]  host_out_data,
  output logic         host_out_valid,
  output logic         host_out_first,
  input  logic         host_out_ready,

  // script engine control and status
  output logic         script_start,
  output logic         script_stop,
  output logic         script_loop,
  output logic [7:0]   script_first,
  output logic [7:0]   script_last,
  input  logic         script_running,
  input  logic [7:0]   script_pointer,
  input  logic         script_done,
  input  logic [127:0] tlp_counts,
  input  logic [31:0]  flit_count,
  input  logic [31:0]  drop_count,

  // template store and command list
  output logic         mem_request,
  output logic         mem_write,
  output logic         mem_space,
  output logic [7:0]   mem_address,
  output logic [255:0] mem_write_data,
  input  logic [255:0] mem_read_data,
  input  logic         mem_done,

  // line registers and fault slots
  output logic         bridge_request,
  output logic         bridge_write,
  output logic         bridge_space,
  output logic [7:0]   bridge_address,
  output logic [63:0]  bridge_write_data,
  input  logic         bridge_ready,
  input  logic         bridge_response,
  input  logic [63:0]  bridge_read_data,
  input  logic         line_down,

  input  logic         test_enable
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [16:0] CORE_WORDS = 17'd12;
  localparam logic [16:0] TEMPLATE_WORDS = 17'd1024;
  localparam logic [16:0] COMMAND_WORDS = 17'd256;
  localparam logic [16:0] LINE_WORDS = 17'd21;
  localparam logic [16:0] FAULT_WORDS = 17'(2 * FAULT_SLOTS);

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHECK,
    S_WRITE,
    S_WRITE_WAIT,
    S_WRITE_RESPOND,
    S_READ_HEADER,
    S_READ_PUSH,
    S_READ_WORD,
    S_READ_WAIT,
    S_DISCARD
  } state_t;

  state_t state;

  // pin registers and queues
  logic link_reset_seen;
  logic [63:0] in_data_q;
  logic in_valid_q;
  logic in_first_q;
  logic in_pop;
  logic [64:0] in_head;
  logic in_not_empty;
  logic [2:0] in_count;
  logic [2:0] in_count_next;
  logic head_first;
  logic [63:0] head_data;

  logic out_push;
  logic [64:0] out_word;
  logic out_pop;
  logic out_load;
  logic [64:0] out_head;
  logic out_not_empty;
  logic [2:0] out_count;
  logic can_push;

  // request being served
  logic [3:0] opcode;
  logic [3:0] space;
  logic [7:0] length;
  logic [15:0] address;
  logic [16:0] end_address;
  logic [16:0] word_address;
  logic [7:0] word_index;
  logic last_word;
  logic [7:0] status;
  logic status_late;
  logic wait_last;
  logic truncated;

  // space properties
  logic space_core;
  logic space_template;
  logic space_command;
  logic space_bridge;
  logic [16:0] space_words;
  logic [16:0] space_limit;

  // word checks
  logic word_bad;
  logic word_busy;
  logic word_down;
  logic word_partial;
  logic [7:0] word_fail;
  logic [7:0] word_fail_q;
  logic word_check_fresh;
  logic [7:0] read_status;
  logic [7:0] final_status;

  // template line assembly and read cache
  logic [191:0] line_buffer;
  logic [2:0] line_ok;
  logic [255:0] cache;
  logic [7:0] cache_line;
  logic cache_valid;
  logic word_fetched;
  logic [63:0] cache_word;

  // core registers
  logic event_enable;
  logic event_pending;
  logic [63:0] scratch;
  logic [63:0] register_value;

  // input register next to the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_data_q <= 64'd0;
    end else begin
      in_valid_q <= host_in_valid & host_in_ready;
      in_first_q <= host_in_first;
      in_data_q <= host_in_data;
    end
  end

  cfg_queue #(
    .WIDTH(65),
    .DEPTH(QUEUE_DEPTH)
  ) u_in_queue (
    .clk(clk),
    .rst(rst),
    .push(in_valid_q),
    .push_data({in_first_q, in_data_q}),
    .pop(in_pop),
    .head(in_head),
    .not_empty(in_not_empty),
    .count(in_count),
    .test_enable(test_enable)
  );

  // after a reset the host waits until the FIFO and the bridge have entered their joint
  // reset, which trails a short core reset by up to a flit. A script started earlier
  // could write flits that the joint reset then discards.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_reset_seen <= 1'b0;
    end else if (line_down) begin
      link_reset_seen <= 1'b1;
    end
  end

  // ready counts the word that may arrive while it is high
  assign in_count_next = in_count + {2'd0, in_valid_q} - {2'd0, in_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      host_in_ready <= 1'b0;
    end else begin
      host_in_ready <= link_reset_seen && (in_count_next + {2'd0, host_in_ready}) < 3'(QUEUE_DEPTH);
    end
  end

  assign head_first = in_head[64];
  assign head_data = in_head[63:0];

  // output queue and the output register next to the pins
  cfg_queue #(
    .WIDTH(65),
    .DEPTH(QUEUE_DEPTH)
  ) u_out_queue (
    .clk(clk),
    .rst(rst),
    .push(out_push),
    .push_data(out_word),
    .pop(out_pop),
    .head(out_head),
    .not_empty(out_not_empty),
    .count(out_count),
    .test_enable(test_enable)
  );

  // host_out_ready only enables the output register, to keep its input path short
  assign out_load = ~host_out_valid | host_out_ready;
  assign out_pop = out_load & out_not_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_out_valid <= 1'b0;
      host_out_first <= 1'b0;
      host_out_data <= 64'd0;
    end else if (out_load) begin
      host_out_valid <= out_not_empty;
      host_out_first <= out_head[64];
      host_out_data <= out_head[63:0];
    end
  end

  // a word pushed in this cycle reaches the queue in the next
  assign can_push = (out_count + {2'd0, out_push}) < 3'(QUEUE_DEPTH);

  // space properties
  assign space_core = space == SPACE_CORE;
  assign space_template = space == SPACE_TEMPLATE;
  assign space_command = space == SPACE_COMMAND;
  assign space_bridge = (space == SPACE_LINE) || (space == SPACE_FAULT);

  always_comb begin
    case (space)
      SPACE_CORE: space_words = CORE_WORDS;
      SPACE_TEMPLATE: space_words = TEMPLATE_WORDS;
      SPACE_COMMAND: space_words = COMMAND_WORDS;
      SPACE_LINE: space_words = LINE_WORDS;
      SPACE_FAULT: space_words = FAULT_WORDS;
      default: space_words = 17'd0;
    endcase
  end

  assign last_word = word_index == length;

  // checks of the word at word_address, first failure first. They take a cycle of
  // their own and are fresh one cycle after word_address or the request changes.
  assign word_bad = word_address >= space_limit;
  assign word_busy = (space_template | space_command) & script_running;
  assign word_down = space_bridge & line_down;
  assign word_partial = space_template
      & (((word_address[16:2] == {1'b0, address[15:2]}) && (address[1:0] != 2'd0))
         || ((word_address[16:2] == end_address[16:2]) && (end_address[1:0] != 2'd3)));

  always_comb begin
    if (word_bad) begin
      word_fail = STATUS_BAD_ADDRESS;
    end else if (word_busy) begin
      word_fail = STATUS_BUSY;
    end else if (word_down) begin
      word_fail = STATUS_LINE_DOWN;
    end else if (word_partial) begin
      word_fail = STATUS_PARTIAL_LINE;
    end else begin
      word_fail = STATUS_OK;
    end
  end

  // a read's status is known before its header goes out, from the range and from
  // BUSY or LINE_DOWN at the first word
  always_comb begin
    if (word_bad) begin
      read_status = STATUS_BAD_ADDRESS;
    end else if (word_busy) begin
      read_status = STATUS_BUSY;
    end else if (word_down) begin
      read_status = STATUS_LINE_DOWN;
    end else if (end_address >= space_limit) begin
      read_status = STATUS_BAD_ADDRESS;
    end else begin
      read_status = STATUS_OK;
    end
  end

  // the words of a template line cut short by a new header fail as PARTIAL_LINE, and
  // they come before any later failure in that line.
  always_comb begin
    final_status = status;
    if (truncated) begin
      if (space_template && word_index != 8'd0 && word_address[1:0] != 2'd0
          && (status == STATUS_OK || status_late)) begin
        final_status = STATUS_PARTIAL_LINE;
      end else if (status == STATUS_OK) begin
        final_status = STATUS_TRUNCATED;
      end
    end
  end

  // core register reads
  always_comb begin
    case (word_address[3:0])
      4'd0: register_value = ID_VALUE;
      4'd1: register_value = {61'd0, script_loop, 2'd0};
      4'd2: register_value = {48'd0, script_last, script_first};
      4'd3: register_value = {48'd0, script_pointer, 7'd0, script_running};
      4'd4: register_value = {63'd0, event_enable};
      4'd5: register_value = {32'd0, tlp_counts[31:0]};
      4'd6: register_value = {32'd0, tlp_counts[63:32]};
      4'd7: register_value = {32'd0, tlp_counts[95:64]};
      4'd8: register_value = {32'd0, tlp_counts[127:96]};
      4'd9: register_value = {32'd0, flit_count};
      4'd10: register_value = {32'd0, drop_count};
      4'd11: register_value = scratch;
      default: register_value = 64'd0;
    endcase
  end

  always_comb begin
    case (word_address[1:0])
      2'd0: cache_word = cache[63:0];
      2'd1: cache_word = cache[127:64];
      2'd2: cache_word = cache[191:128];
      default: cache_word = cache[255:192];
    endcase
    if (!space_template) begin
      cache_word = cache[63:0];
    end
  end

  // pops
  always_comb begin
    in_pop = 1'b0;
    case (state)
      S_IDLE: in_pop = in_not_empty & ~(event_pending & can_push);
      S_DISCARD: in_pop = in_not_empty & ~head_first;
      S_WRITE: in_pop = in_not_empty & ~head_first & word_check_fresh
          & (bridge_ready | line_down | ~space_bridge);
      default: in_pop = 1'b0;
    endcase
  end

  // the script engine relies on this to read its stores undisturbed
  always_ff @(posedge clk) begin
    if (!rst && mem_request) begin
      assert (!script_running) else $error("cfg_decoder: memory request while the script runs");
    end
  end

  // decoder
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      opcode <= 4'd0;
      space <= 4'd0;
      length <= 8'd0;
      address <= 16'd0;
      end_address <= 17'd0;
      space_limit <= 17'd0;
      word_fail_q <= STATUS_OK;
      word_check_fresh <= 1'b0;
      word_address <= 17'd0;
      word_index <= 8'd0;
      status <= STATUS_OK;
      status_late <= 1'b0;
      wait_last <= 1'b0;
      truncated <= 1'b0;
      line_buffer <= 192'd0;
      line_ok <= 3'd0;
      cache <= 256'd0;
      cache_line <= 8'd0;
      cache_valid <= 1'b0;
      word_fetched <= 1'b0;
      out_push <= 1'b0;
      out_word <= 65'd0;
      mem_request <= 1'b0;
      mem_write <= 1'b0;
      mem_space <= 1'b0;
      mem_address <= 8'd0;
      mem_write_data <= 256'd0;
      bridge_request <= 1'b0;
      bridge_write <= 1'b0;
      bridge_space <= 1'b0;
      bridge_address <= 8'd0;
      bridge_write_data <= 64'd0;
      script_start <= 1'b0;
      script_stop <= 1'b0;
      script_loop <= 1'b0;
      script_first <= 8'd0;
      script_last <= 8'd0;
      event_enable <= 1'b0;
      event_pending <= 1'b0;
      scratch <= 64'd0;
    end else begin
      out_push <= 1'b0;
      mem_request <= 1'b0;
      bridge_request <= 1'b0;
      script_start <= 1'b0;
      script_stop <= 1'b0;
      word_fail_q <= word_fail;
      word_check_fresh <= 1'b1;

      if (script_done && event_enable) begin
        event_pending <= 1'b1;
      end

      case (state)
        // headers, with event records between packets
        S_IDLE: begin
          if (event_pending && can_push) begin
            out_push <= 1'b1;
            out_word <= {1'b1, OP_EVENT, 4'd0, 8'd0, EVENT_SCRIPT_DONE, 24'd0, 16'd0};
            event_pending <= 1'b0;
          end else if (in_not_empty && head_first) begin
            opcode <= head_data[63:60];
            space <= head_data[59:56];
            length <= head_data[55:48];
            address <= head_data[15:0];
            word_address <= {1'b0, head_data[15:0]};
            word_index <= 8'd0;
            status <= STATUS_OK;
            status_late <= 1'b0;
            truncated <= 1'b0;
            line_ok <= 3'd0;
            cache_valid <= 1'b0;
            word_fetched <= 1'b0;
            word_check_fresh <= 1'b0;
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          end_address <= {1'b0, address} + {9'd0, length};
          space_limit <= space_words;
          word_check_fresh <= 1'b0;
          if (opcode == OP_WRITE) begin
            state <= S_WRITE;
          end else if (opcode == OP_READ) begin
            state <= S_READ_HEADER;
          end else if (can_push) begin
            out_push <= 1'b1;
            out_word <= {1'b1, OP_WRITE_RESPONSE, space, 8'd0, STATUS_BAD_OPCODE, 24'd0, address};
            state <= S_DISCARD;
          end
        end

        S_DISCARD: begin
          if (in_not_empty && head_first) begin
            state <= S_IDLE;
          end
        end

        // write data words
        S_WRITE: begin
          if (in_not_empty && head_first) begin
            truncated <= 1'b1;
            state <= S_WRITE_RESPOND;
          end else if (in_pop) begin
            word_index <= word_index + 8'd1;
            word_address <= word_address + 17'd1;
            word_check_fresh <= 1'b0;
            wait_last <= last_word;
            if (last_word) begin
              state <= S_WRITE_RESPOND;
            end

            if (word_fail_q != STATUS_OK && status == STATUS_OK) begin
              status <= word_fail_q;
              status_late <= word_address[1:0] != 2'd0 && word_index != 8'd0;
            end else if (word_address[1:0] == 2'd0) begin
              status_late <= 1'b0;
            end

            if (space_core && word_fail_q == STATUS_OK) begin
              case (word_address[3:0])
                4'd1: begin
                  script_start <= head_data[0] & ~script_running;
                  script_stop <= head_data[1];
                  script_loop <= head_data[2];
                end
                4'd2: begin
                  script_first <= head_data[7:0];
                  script_last <= head_data[15:8];
                end
                4'd4: event_enable <= head_data[0];
                4'd11: scratch <= head_data;
                default: begin
                end
              endcase
            end

            if (space_template) begin
              case (word_address[1:0])
                2'd0: line_buffer[63:0] <= head_data;
                2'd1: line_buffer[127:64] <= head_data;
                2'd2: line_buffer[191:128] <= head_data;
                default: begin
                end
              endcase
              if (word_address[1:0] == 2'd3) begin
                line_ok <= 3'd0;
                if (word_fail_q == STATUS_OK && line_ok == 3'b111) begin
                  mem_request <= 1'b1;
                  mem_write <= 1'b1;
                  mem_space <= 1'b0;
                  mem_address <= word_address[9:2];
                  mem_write_data <= {head_data, line_buffer};
                  state <= S_WRITE_WAIT;
                end
              end else begin
                line_ok[word_address[1:0]] <= word_fail_q == STATUS_OK;
              end
            end

            if (space_command && word_fail_q == STATUS_OK) begin
              mem_request <= 1'b1;
              mem_write <= 1'b1;
              mem_space <= 1'b1;
              mem_address <= word_address[7:0];
              mem_write_data <= {192'd0, head_data};
              state <= S_WRITE_WAIT;
            end

            if (space_bridge && word_fail_q == STATUS_OK) begin
              bridge_request <= 1'b1;
              bridge_write <= 1'b1;
              bridge_space <= space == SPACE_FAULT;
              bridge_address <= word_address[7:0];
              bridge_write_data <= head_data;
              state <= S_WRITE_WAIT;
            end
          end
        end

        S_WRITE_WAIT: begin
          if (space_bridge) begin
            if (bridge_response || line_down) begin
              if (!bridge_response && status == STATUS_OK) begin
                status <= STATUS_LINE_DOWN;
              end
              state <= wait_last ? S_WRITE_RESPOND : S_WRITE;
            end
          end else if (mem_done) begin
            state <= wait_last ? S_WRITE_RESPOND : S_WRITE;
          end
        end

        S_WRITE_RESPOND: begin
          if (can_push) begin
            out_push <= 1'b1;
            out_word <= {1'b1, OP_WRITE_RESPONSE, space, length, final_status, 24'd0, address};
            state <= S_IDLE;
          end
        end

        // read response
        S_READ_HEADER: begin
          status <= read_status;
          state <= S_READ_PUSH;
        end

        S_READ_PUSH: begin
          if (can_push) begin
            out_push <= 1'b1;
            out_word <= {1'b1, OP_READ_RESPONSE, space, length, status, 24'd0, address};
            state <= S_READ_WORD;
          end
        end

        S_READ_WORD: begin
          if (can_push) begin
            if (status != STATUS_OK || space_core || word_fetched
                || (space_template && cache_valid && cache_line == word_address[9:2])) begin
              out_push <= 1'b1;
              if (status != STATUS_OK) begin
                out_word <= 65'd0;
              end else if (space_core) begin
                out_word <= {1'b0, register_value};
              end else begin
                out_word <= {1'b0, cache_word};
              end
              word_fetched <= 1'b0;
              word_index <= word_index + 8'd1;
              word_address <= word_address + 17'd1;
              if (last_word) begin
                state <= S_IDLE;
              end
            end else if (space_bridge) begin
              if (line_down) begin
                cache <= 256'd0;
                word_fetched <= 1'b1;
              end else if (bridge_ready) begin
                bridge_request <= 1'b1;
                bridge_write <= 1'b0;
                bridge_space <= space == SPACE_FAULT;
                bridge_address <= word_address[7:0];
                state <= S_READ_WAIT;
              end
            end else begin
              mem_request <= 1'b1;
              mem_write <= 1'b0;
              mem_space <= space_command;
              mem_address <= space_command ? word_address[7:0] : word_address[9:2];
              state <= S_READ_WAIT;
            end
          end
        end

        S_READ_WAIT: begin
          if (space_bridge) begin
            if (bridge_response) begin
              cache <= {192'd0, bridge_read_data};
              word_fetched <= 1'b1;
              state <= S_READ_WORD;
            end else if (line_down) begin
              cache <= 256'd0;
              word_fetched <= 1'b1;
              state <= S_READ_WORD;
            end
          end else if (mem_done) begin
            cache <= mem_read_data;
            cache_line <= word_address[9:2];
            cache_valid <= space_template;
            word_fetched <= space_command;
            state <= S_READ_WORD;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
