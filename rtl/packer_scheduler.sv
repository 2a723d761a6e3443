module packer_scheduler (
  input  logic            clk,
  input  logic            rst,
  input  logic            flush,
  input  logic            advance,

  input  logic [3:0]      offer,
  input  logic [3:0][6:0] length,
  output logic [3:0]      pick,

  output logic            busy,
  output logic            beat_valid,
  output logic [2:0]      beat_index,
  output logic [6:0]      beat_remaining,
  output logic            beat_fills,
  output logic [3:0]      beat_pick,
  output logic [3:0]      beat_runs_on,
  output logic [3:0][2:0] beat_offset
);

  // sums of the lengths of every set of sources, saturated at 8 and at 127
  logic [15:0][3:0] short_sum;
  logic [15:0][6:0] whole_sum;
  logic [15:0][3:0] short_sum_next;
  logic [15:0][6:0] whole_sum_next;
  logic [8:0]       short_total;
  logic [8:0]       whole_total;

  // beat state, with the lanes left after the continuing TLP kept in registers
  logic             flit_active;
  logic [2:0]       beat;
  logic [6:0]       remaining;
  logic [3:0]       last_served;

  logic             remaining_fills;
  logic [3:0]       free;

  logic             scheduling;
  logic [3:0]       capacity;
  logic [3:0]       capacity_next;
  logic [6:0]       carried;
  logic             fills_next;
  logic [3:0]       free_next;
  logic [3:0][7:0]  room_after;
  logic [3:0][3:0]  ahead;
  logic [3:0][3:0]  offset;
  logic [3:0][6:0]  whole;
  logic [3:0]       overruns;
  logic [3:0][6:0]  rest;
  logic [3:0]       last_pick;
  logic [6:0]       remaining_next;
  logic [3:0]       fills_after;
  logic [3:0][3:0]  free_after;

  function automatic logic [3:0] clamp_short(input logic [6:0] value);
    return (value > 7'd8) ? 4'd8 : value[3:0];
  endfunction

  // true when source first is served before source second, counting after the last served
  function automatic logic served_before(input logic [3:0] served, input int first, input int second);
    logic result;
    int distance;
    result = 1'b0;
    distance = (first - second + 4) % 4;
    for (int step = 0; step < 4; step++) begin
      if (step < distance) begin
        result = result | served[(second + step) % 4];
      end
    end
    return result;
  endfunction

  // The subset sums lag a new burst by one cycle. A source offers no earlier than the cycle after
  // its refill is granted, so the lag is never seen.
  always_comb begin
    for (int subset = 0; subset < 16; subset++) begin
      short_total = 9'd0;
      whole_total = 9'd0;
      for (int source = 0; source < 4; source++) begin
        if (subset[source]) begin
          short_total = short_total + {5'd0, clamp_short(length[source])};
          whole_total = whole_total + {2'd0, length[source]};
        end
      end
      short_sum_next[subset] = (short_total > 9'd8) ? 4'd8 : short_total[3:0];
      whole_sum_next[subset] = (whole_total > 9'd127) ? 7'd127 : whole_total[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      short_sum <= '0;
      whole_sum <= '0;
    end else begin
      short_sum <= short_sum_next;
      whole_sum <= whole_sum_next;
    end
  end

  // beat capacity
  always_comb begin
    scheduling = advance && !flush && (flit_active || (remaining != 7'd0) || (offer != 4'd0));
    capacity = (beat == 3'd7) ? 4'd3 : 4'd8;
    capacity_next = (beat == 3'd6) ? 4'd3 : 4'd8;
  end

  // each source starts where the offering sources served before it end
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[source][other] = (other != source) && offer[other] && served_before(last_served, other, source);
      end
    end

    for (int source = 0; source < 4; source++) begin
      offset[source] = short_sum[ahead[source]];
      whole[source] = whole_sum[ahead[source] | (4'd1 << source)];
      pick[source] = scheduling && !remaining_fills && offer[source] && (offset[source] < free);
      overruns[source] = (whole[source] > {3'd0, free});
      rest[source] = whole[source] - {3'd0, free};

      // the next beat's lanes, computed for every source in parallel with the pick
      room_after[source] = {4'd0, free} + {4'd0, capacity_next} - {1'd0, whole[source]};
      fills_after[source] = room_after[source][7] || (room_after[source] == 8'd0);
      free_after[source] = fills_after[source] ? 4'd0 : room_after[source][3:0];
    end

    for (int source = 0; source < 4; source++) begin
      last_pick[source] = pick[source];
      for (int other = 0; other < 4; other++) begin
        if (other != source && pick[other] && served_before(last_served, source, other)) begin
          last_pick[source] = 1'b0;
        end
      end
    end
  end

  // only the last TLP started in a beat can run past its end
  always_comb begin
    carried = remaining - {3'd0, capacity};
    remaining_next = 7'd0;
    fills_next = 1'b0;
    free_next = capacity_next;
    if (remaining_fills) begin
      remaining_next = carried;
      fills_next = (carried >= {3'd0, capacity_next});
      free_next = fills_next ? 4'd0 : capacity_next - carried[3:0];
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (pick[source] && overruns[source]) begin
          remaining_next = remaining_next | rest[source];
          fills_next = fills_after[source];
          free_next = free_after[source];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      flit_active <= 1'b0;
      beat <= 3'd0;
      remaining <= 7'd0;
      remaining_fills <= 1'b0;
      free <= 4'd8;
    end else if (scheduling) begin
      flit_active <= (beat != 3'd7);
      beat <= beat + 3'd1;
      remaining <= remaining_next;
      remaining_fills <= fills_next;
      free <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 4'b1000;
    end else if (pick != 4'd0) begin
      last_served <= last_pick;
    end
  end

  // beat descriptor for the next stage
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat_valid <= 1'b0;
      beat_index <= 3'd0;
      beat_remaining <= 7'd0;
      beat_fills <= 1'b0;
      beat_pick <= 4'd0;
      beat_runs_on <= 4'd0;
      beat_offset <= '0;
    end else if (advance) begin
      beat_valid <= scheduling;
      beat_index <= beat;
      beat_remaining <= remaining;
      beat_fills <= remaining_fills;
      beat_pick <= pick;
      beat_runs_on <= pick & overruns;
      for (int source = 0; source < 4; source++) begin
        beat_offset[source] <= offset[source][2:0];
      end
    end
  end

  assign busy = flit_active || (remaining != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst && scheduling) begin
      assert ($countones(pick & overruns) <= 1) else $error("two TLPs run past one beat");
      assert (remaining_fills == (remaining >= {3'd0, capacity})) else $error("full-beat flag out of step");
      assert (remaining_fills || (free == capacity - remaining[3:0])) else $error("free lanes out of step");
    end
  end

endmodule
