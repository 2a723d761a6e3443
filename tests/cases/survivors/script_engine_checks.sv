module script_engine_checks (
  input logic       clk,
  input logic       rst,
  input logic [2:0] state,
  input logic       script_running,
  input logic       source_clear
);

  // encoding of the sequencer's state_t
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FINISH = 3'd4;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  always_comb begin
    if (started) begin
      assert (state <= FINISH);
      assert (state != IDLE || !script_running);

      // where the running flag is held outside the idle and finish states
      assert (rst || state == IDLE || state == FINISH || script_running);

      // where a stop would send an idle sequencer to the finish state
      assert (rst || !(source_clear && state == IDLE));
    end
  end

endmodule

bind script_engine script_engine_checks u_checks (
  .clk(clk),
  .rst(rst),
  .state(state),
  .script_running(script_running),
  .source_clear(source_clear)
);
