module script_source (
  input  logic        clk,
  input  logic        rst,

  // burst hand-off and stop
  input  logic        load,
  input  logic [7:0]  load_template,
  input  logic [6:0]  load_length,
  input  logic [15:0] load_count,
  input  logic [11:0] load_gap,
  input  logic        clear,

  // packer side
  input  logic        pick,
  input  logic        held_pick,
  input  logic        advance,
  input  logic        refill_grant,
  output logic        offer,
  output logic        refill_request,
  output logic [7:0]  template_line,
  output logic [6:0]  length,

  output logic        idle
);

  logic [15:0] remaining;
  logic [11:0] gap;
  logic [11:0] gap_count;
  logic        refill_next;
  logic        offer_next;
  logic        several_left;
  logic        short_gap;
  logic        gap_elapsing;

  // offer flags, from registers only so that the pick arrives last
  assign several_left = (remaining[15:1] != 15'd0);
  assign short_gap = (gap[11:1] == 11'd0);
  assign gap_elapsing = (gap_count == 12'd0) || ((gap_count == 12'd1) && advance);
  assign refill_next = refill_request && !refill_grant;

  always_comb begin
    if (pick) begin
      offer_next = several_left && short_gap;
    end else begin
      offer_next = (remaining != 16'd0) && gap_elapsing && !refill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 16'd0;
      gap <= 12'd0;
      gap_count <= 12'd0;
      template_line <= 8'd0;
      length <= 7'd3;
      refill_request <= 1'b0;
      offer <= 1'b0;
    end else if (clear) begin
      remaining <= 16'd0;
      gap_count <= 12'd0;
      refill_request <= 1'b0;
      offer <= 1'b0;
    end else if (load) begin
      remaining <= load_count;
      gap <= load_gap;
      gap_count <= 12'd0;
      template_line <= load_template;
      length <= load_length;
      refill_request <= 1'b1;
      offer <= 1'b0;
    end else begin
      if (pick) begin
        remaining <= remaining - 16'd1;
      end

      // The gap runs from one TLP start to the next and counts only the cycles in which the
      // packer advances, since beats reach the FIFO in those cycles alone.
      if (pick) begin
        gap_count <= short_gap ? 12'd0 : gap - 12'd1;
      end else if (advance && (gap_count != 12'd0)) begin
        gap_count <= gap_count - 12'd1;
      end

      if (refill_grant) begin
        refill_request <= 1'b0;
      end

      offer <= offer_next;
    end
  end

  assign idle = (remaining == 16'd0) && !held_pick;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pick && !offer)) else $error("source picked without an offer");
      assert (!(load && !idle)) else $error("burst handed to a busy source");
    end
  end

endmodule
