module rx_trace (
  input  logic         clk,
  input  logic         rst,

  // received beats
  input  logic [255:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic         flit_abort,

  // status of the oldest complete flit, held from emit_start to its last beat
  input  logic         emit_start,
  input  logic [15:0]  flit_status,
  input  logic [2:0]   fix_valid,
  input  logic [2:0][7:0] fix_position,
  input  logic [2:0][7:0] fix_value,

  output logic [255:0] trace_data,
  output logic         trace_valid,
  output logic [18:0]  trace_tag,

  input  logic         test_enable
);

  // 12 stages hold the 12 beats in flight between the input register and the trace
  // register when flits arrive back to back, which is the largest occupancy
  localparam int STAGES = 12;
  localparam int HEAD = STAGES - 1;

  logic [STAGES-1:0][255:0] stage_data;
  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0]        stage_open;
  logic [STAGES-1:0]        stage_leave;

  logic       emit_active;
  logic [2:0] emit_beat;
  logic       pop;
  logic [2:0] pop_beat;

  logic [255:0] correction;

  // emission
  assign pop = emit_start | emit_active;
  assign pop_beat = emit_start ? 3'd0 : emit_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_active <= 1'b0;
      emit_beat <= 3'd0;
    end else if (pop) begin
      emit_active <= (pop_beat != 3'd7);
      emit_beat <= pop_beat + 3'd1;
    end
  end

  // a stage moves on when the stage ahead is empty or moves on itself
  always_comb begin
    logic ahead_full;
    ahead_full = !pop;
    stage_leave[HEAD] = pop;
    for (int stage = HEAD - 1; stage >= 0; stage--) begin
      ahead_full = ahead_full & stage_valid[stage + 1];
      stage_leave[stage] = stage_valid[stage] & !ahead_full;
    end
  end

  // collapsing delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_open <= '0;
    end else begin
      if (beat_valid) begin
        stage_valid[0] <= 1'b1;
        stage_open[0] <= !beat_last;
      end else if (stage_leave[0]) begin
        stage_valid[0] <= 1'b0;
      end else begin
        stage_valid[0] <= stage_valid[0] & !(flit_abort & stage_open[0]);
        stage_open[0] <= stage_open[0] & !beat_last;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        if (stage_leave[stage - 1]) begin
          stage_valid[stage] <= !(flit_abort & stage_open[stage - 1]);
          stage_open[stage] <= stage_open[stage - 1] & !beat_last;
        end else if (stage_leave[stage]) begin
          stage_valid[stage] <= 1'b0;
        end else begin
          stage_valid[stage] <= stage_valid[stage] & !(flit_abort & stage_open[stage]);
          stage_open[stage] <= stage_open[stage] & !beat_last;
        end
      end
    end
  end

  // one clock gate for each stage's data, open in the cycles that load it
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;

  assign stage_load = {stage_leave[STAGES-2:0], beat_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    if (stage_load[0]) begin
      stage_data[0] <= beat_data;
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_shift
    always_ff @(posedge stage_clk[stage]) begin
      if (stage_load[stage]) begin
        stage_data[stage] <= stage_data[stage - 1];
      end
    end
  end

  // correction of the beat leaving the head
  always_comb begin
    correction = '0;
    for (int interleave = 0; interleave < 3; interleave++) begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (fix_valid[interleave] && fix_position[interleave] == {pop_beat, 5'(byte_index)}) begin
          correction[8*byte_index +: 8] = correction[8*byte_index +: 8] | fix_value[interleave];
        end
      end
    end
  end

  // trace register
  always_ff @(posedge clk) begin
    if (rst) begin
      trace_valid <= 1'b0;
    end else begin
      trace_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    trace_data <= stage_data[HEAD] ^ correction;
    trace_tag <= {flit_status, pop_beat};
  end

  // a beat must find room, and a popped beat must belong to a complete flit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!beat_valid || !stage_valid[0] || stage_leave[0])
        else $error("rx_trace: delay line overflow");
      assert (!pop || (stage_valid[HEAD] && !stage_open[HEAD]))
        else $error("rx_trace: no complete beat at the head");
      assert (!(emit_start && emit_active))
        else $error("rx_trace: flit status before the previous flit has left");
    end
  end

endmodule
