module script_engine (
  input  logic          clk,
  input  logic          rst,
  input  logic          fifo_rst,

  // control and status
  input  logic          script_start,
  input  logic          script_stop,
  input  logic          script_loop,
  input  logic [7:0]    script_first,
  input  logic [7:0]    script_last,
  output logic          script_running,
  output logic [7:0]    script_pointer,
  output logic          script_done,
  output logic [127:0]  tlp_counts,
  output logic [31:0]   flit_count,
  output logic [31:0]   drop_count,

  // host access to the template store and command list
  input  logic          mem_request,
  input  logic          mem_write,
  input  logic          mem_space,
  input  logic [7:0]    mem_address,
  input  logic [255:0]  mem_write_data,
  output logic [255:0]  mem_read_data,
  output logic          mem_done,

  // FIFO
  output logic          fifo_write,
  output logic [255:0]  fifo_write_data,
  input  logic          fifo_room,

  input  logic          test_enable
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_WAIT,
    STATE_ISSUE,
    STATE_FINISH
  } state_t;

  localparam logic [1:0] OPCODE_BURST = 2'd0;
  localparam logic [1:0] OPCODE_BARRIER = 2'd1;

  state_t        state;
  logic          start_pending;
  logic          host_busy;
  logic          host_read1;
  logic          host_read2;
  logic          host_space1;
  logic          host_space2;
  logic          taking_start;

  // command list and template store ports
  logic          list_enable;
  logic          list_write;
  logic [7:0]    list_address;
  logic [63:0]   list_read_data;
  logic [63:0]   command;
  logic          store_enable;
  logic          store_write;
  logic [7:0]    store_address;
  logic [255:0]  store_read_data;
  logic          packer_read;
  logic [7:0]    packer_address;

  // command fields
  logic [1:0]    command_opcode;
  logic [1:0]    command_source;
  logic [7:0]    command_template;
  logic [6:0]    command_length;
  logic [15:0]   command_count;
  logic [11:0]   command_gap;
  logic [6:0]    burst_length;
  logic          command_done;
  logic          handing;

  // sources
  logic [3:0]      source_load;
  logic            source_clear;
  logic [3:0]      source_pick;
  logic [3:0]      held_pick;
  logic            packer_advance;
  logic [3:0]      source_grant;
  logic [3:0]      source_offer;
  logic [3:0]      source_refill;
  logic [3:0]      source_idle;
  logic [3:0][7:0] source_template;
  logic [3:0][6:0] source_length;
  logic            all_idle;

  // packer accounting
  logic            packer_busy;
  logic            flit_done;
  logic [3:0][4:0] flit_tlps;
  logic            drop;
  logic [7:0]      drop_tlps;

  // host accesses go straight to the macros and are answered two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      host_read1 <= 1'b0;
      host_read2 <= 1'b0;
      host_space1 <= 1'b0;
      host_space2 <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      host_read1 <= mem_request;
      host_space1 <= mem_space;
      host_read2 <= host_read1;
      host_space2 <= host_space1;
      mem_done <= host_read1;
    end
  end

  assign host_busy = host_read1 || host_read2;
  // the template store holds its output until the next read, which the decoder does not issue before mem_done
  assign mem_read_data = host_space2 ? {192'd0, command} : store_read_data;

  assign list_enable = (mem_request && mem_space) || (state == STATE_FETCH);
  assign list_write = mem_request && mem_write && mem_space;
  assign list_address = mem_request ? mem_address : script_pointer;

  assign store_enable = (mem_request && !mem_space) || packer_read;
  assign store_write = mem_request && mem_write && !mem_space;
  assign store_address = mem_request ? mem_address : packer_address;

  ram_sp_256x64 u_command_list (
    .clk(clk),
    .enable(list_enable),
    .write(list_write),
    .address(list_address),
    .write_data(mem_write_data[63:0]),
    .read_data(list_read_data)
  );

  ram_sp_256x256 u_template_store (
    .clk(clk),
    .enable(store_enable),
    .write(store_write),
    .address(store_address),
    .write_data(mem_write_data),
    .read_data(store_read_data)
  );

  // command output register
  always_ff @(posedge clk) begin
    if (rst) begin
      command <= 64'd0;
    end else begin
      command <= list_read_data;
    end
  end

  // command decode
  always_comb begin
    command_opcode = command[63:62];
    command_source = command[61:60];
    command_template = command[59:52];
    command_length = command[51:45];
    command_count = command[44:29];
    command_gap = command[28:17];
    if (command_length < 7'd3) begin
      burst_length = 7'd3;
    end else if (command_length > 7'd64) begin
      burst_length = 7'd64;
    end else begin
      burst_length = command_length;
    end
  end

  // a burst waits for its source, a barrier for all of them
  always_comb begin
    handing = 1'b0;
    command_done = 1'b0;
    if (state == STATE_ISSUE && !script_stop) begin
      if (command_opcode == OPCODE_BURST) begin
        command_done = (command_count == 16'd0) || source_idle[command_source];
        handing = (command_count != 16'd0) && source_idle[command_source];
      end else if (command_opcode == OPCODE_BARRIER) begin
        command_done = all_idle;
      end
    end
    source_load = handing ? (4'd1 << command_source) : 4'd0;
  end

  assign all_idle = (source_idle == 4'hF);
  assign source_clear = script_stop && script_running;
  assign taking_start = (state == STATE_IDLE) && (script_start || start_pending) && !mem_request && !host_busy;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      start_pending <= 1'b0;
      script_running <= 1'b0;
      script_pointer <= 8'd0;
      script_done <= 1'b0;
    end else begin
      script_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (taking_start) begin
            start_pending <= 1'b0;
            script_running <= 1'b1;
            script_pointer <= script_first;
            state <= STATE_FETCH;
          end else if (script_start) begin
            start_pending <= 1'b1;
          end
        end
        STATE_FETCH: begin
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          state <= STATE_ISSUE;
        end
        STATE_ISSUE: begin
          if (command_opcode[1]) begin
            state <= STATE_FINISH;
          end else if (command_done) begin
            if (script_pointer != script_last) begin
              script_pointer <= script_pointer + 8'd1;
              state <= STATE_FETCH;
            end else if (script_loop) begin
              script_pointer <= script_first;
              state <= STATE_FETCH;
            end else begin
              state <= STATE_FINISH;
            end
          end
        end
        STATE_FINISH: begin
          if (all_idle && !packer_busy) begin
            script_running <= 1'b0;
            script_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // A stop lets the TLPs already started finish. It leaves STATE_FINISH to the finishing
      // branch, or a stop in the finishing cycle would finish the script a second time.
      if (source_clear && state != STATE_IDLE && state != STATE_FINISH) begin
        state <= STATE_FINISH;
      end
    end
  end

  // traffic sources
  for (genvar source = 0; source < 4; source++) begin : g_source
    script_source u_source (
      .clk(clk),
      .rst(rst),
      .load(source_load[source]),
      .load_template(command_template),
      .load_length(burst_length),
      .load_count(command_count),
      .load_gap(command_gap),
      .clear(source_clear),
      .pick(source_pick[source]),
      .held_pick(held_pick[source]),
      .advance(packer_advance),
      .refill_grant(source_grant[source]),
      .offer(source_offer[source]),
      .refill_request(source_refill[source]),
      .template_line(source_template[source]),
      .length(source_length[source]),
      .idle(source_idle[source])
    );
  end

  flit_packer u_flit_packer (
    .clk(clk),
    .rst(rst),
    .flush(fifo_rst),
    .offer(source_offer),
    .length(source_length),
    .template_line(source_template),
    .refill_request(source_refill),
    .pick(source_pick),
    .refill_grant(source_grant),
    .advance(packer_advance),
    .held_pick(held_pick),
    .store_read(packer_read),
    .store_address(packer_address),
    .store_read_data(store_read_data),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data),
    .fifo_room(fifo_room),
    .busy(packer_busy),
    .flit_done(flit_done),
    .flit_tlps(flit_tlps),
    .drop(drop),
    .drop_tlps(drop_tlps),
    .test_enable(test_enable)
  );

  // counters, cleared when a script starts
  logic count_load;
  logic count_clk;

  assign count_load = rst | taking_start | flit_done | drop;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (count_load) begin
      if (rst || taking_start) begin
        tlp_counts <= 128'd0;
        flit_count <= 32'd0;
        drop_count <= 32'd0;
      end else begin
        if (flit_done) begin
          flit_count <= flit_count + 32'd1;
          for (int source = 0; source < 4; source++) begin
            tlp_counts[32*source +: 32] <= tlp_counts[32*source +: 32] + {27'd0, flit_tlps[source]};
          end
        end
        if (drop) begin
          drop_count <= drop_count + {24'd0, drop_tlps};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(mem_request && script_running)) else $error("host access while the script runs");
      assert (!(mem_request && host_busy)) else $error("host access before the last one is done");
      assert (!(mem_request && packer_read)) else $error("host access meets a template read");
    end
  end

endmodule
