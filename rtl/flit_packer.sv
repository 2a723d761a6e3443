module flit_packer (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,

  // traffic sources
  input  logic [3:0]        offer,
  input  logic [3:0][6:0]   length,
  input  logic [3:0][7:0]   template_line,
  input  logic [3:0]        refill_request,
  output logic [3:0]        pick,
  output logic [3:0]        refill_grant,
  output logic              advance,
  output logic [3:0]        held_pick,

  // template store
  output logic              store_read,
  output logic [7:0]        store_address,
  input  logic [255:0]      store_read_data,

  // FIFO
  output logic              fifo_write,
  output logic [255:0]      fifo_write_data,
  input  logic              fifo_room,

  // accounting
  output logic              busy,
  output logic              flit_done,
  output logic [3:0][4:0]   flit_tlps,
  output logic              drop,
  output logic [7:0]        drop_tlps,

  input  logic              test_enable
);

  logic             scheduler_busy;

  // S1 beat descriptor
  logic             valid1;
  logic [2:0]       index1;
  logic [6:0]       remaining1;
  logic             fills1;
  logic [3:0]       pick1;
  logic [3:0][2:0]  offset1;

  // continuing TLP
  logic [7:0]       follow_template;
  logic [5:0]       follow_dword;
  logic [1:0]       follow_source;

  logic [3:0]       capacity1;
  logic             follows;
  logic [3:0]       follow_lanes;
  logic [2:0]       rotate1;
  logic [2:0]       follow_line;
  logic             follow_fetch;
  logic [3:0][2:0]  start1;
  logic [3:0][3:0]  end1;
  logic [3:0]       runs_on;
  logic             first_fetch;
  logic [1:0]       runner;
  logic [1:0]       first_source;
  logic [1:0]       refill_source1;
  logic             refill1;
  logic [7:0]       lane_follow1;
  logic [3:0][7:0]  lane_owner1;
  logic [3:0][1:0]  ends1;
  logic [2:0]       starts1;

  // S2 merge controls
  logic             valid2;
  logic [2:0]       index2;
  logic [7:0]       lane_follow2;
  logic [3:0][7:0]  lane_owner2;
  logic [3:0][2:0]  start2;
  logic [2:0]       rotate2;
  logic             hold_store2;
  logic [3:0]       hold_source2;
  logic             refill2;
  logic [1:0]       refill_source2;
  logic [3:0][1:0]  ends2;

  // line registers and merge
  logic [3:0][255:0] first_line;
  logic [255:0]      held_line;
  logic [511:0]      window;
  logic [255:0]      merged;
  logic [31:0]       merged_lane;

  // output stage
  logic             out_valid;
  logic [2:0]       out_index;
  logic [3:0][1:0]  out_ends;
  logic [255:0]     out_data;
  logic [3:0][4:0]  flit_tally;
  logic [7:0]       open_tlps;
  logic [7:0]       closed_tlps;

  // beat 0 waits in the output register until the FIFO has room for the flit
  assign advance = !(out_valid && (out_index == 3'd0) && !fifo_room && !flush);

  // S1 reads the picked sources' burst fields, so a source whose pick it holds keeps its burst
  assign held_pick = (valid1 && !advance) ? pick1 : 4'd0;

  packer_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .advance(advance),
    .offer(offer),
    .length(length),
    .pick(pick),
    .busy(scheduler_busy),
    .beat_valid(valid1),
    .beat_index(index1),
    .beat_remaining(remaining1),
    .beat_fills(fills1),
    .beat_pick(pick1),
    .beat_runs_on(runs_on),
    .beat_offset(offset1)
  );

  // S1 lanes of the continuing TLP
  always_comb begin
    capacity1 = (index1 == 3'd7) ? 4'd3 : 4'd8;
    follows = valid1 && (remaining1 != 7'd0);
    if (!follows) begin
      follow_lanes = 4'd0;
    end else if (fills1) begin
      follow_lanes = capacity1;
    end else begin
      follow_lanes = remaining1[3:0];
    end
    rotate1 = follow_dword[2:0];
    follow_line = follow_dword[5:3];

    // the next template line is read when the beat reaches it and the TLP still has dwords there
    follow_fetch = follows && ((remaining1 + {4'd0, rotate1}) >= 7'd9) && ((index1 != 3'd7) || (rotate1 >= 3'd5));
  end

  // S1 lanes of the TLPs started in this beat
  always_comb begin
    runner = 2'd0;
    for (int source = 0; source < 4; source++) begin
      // a beat with new TLPs has its continuing TLP end inside it
      start1[source] = remaining1[2:0] + offset1[source];
      end1[source] = runs_on[source] ? capacity1 : {1'b0, start1[source]} + length[source][3:0];
      if (runs_on[source]) begin
        runner = source[1:0];
      end
    end

    // a TLP that fills a whole beat from lane 0 is the first pick and needs its second line next
    first_fetch = 1'b0;
    first_source = 2'd0;
    for (int source = 0; source < 4; source++) begin
      if (pick1[source] && (offset1[source] == 3'd0) && (length[source] > 7'd8)) begin
        first_fetch = !follows && (index1 != 3'd7);
        first_source = source[1:0];
      end
    end
  end

  // S1 template store read
  // Continuation lines come first and refills take the free slots. A refill writes its first line
  // in S2 like any beat, so every TLP picked before the grant still reads the old line.
  always_comb begin
    refill_source1 = 2'd0;
    for (int source = 3; source >= 0; source--) begin
      if (refill_request[source]) begin
        refill_source1 = source[1:0];
      end
    end
    refill1 = advance && (refill_request != 4'd0) && !follow_fetch && !first_fetch;
    refill_grant = refill1 ? (4'd1 << refill_source1) : 4'd0;

    store_read = advance && (follow_fetch || first_fetch || refill1);
    if (follow_fetch) begin
      store_address = follow_template + {5'd0, follow_line} + 8'd1;
    end else if (first_fetch) begin
      store_address = template_line[first_source] + 8'd1;
    end else begin
      store_address = template_line[refill_source1];
    end
  end

  // S1 lane owners and TLP ends
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_follow1[lane] = (lane < follow_lanes);
      for (int source = 0; source < 4; source++) begin
        lane_owner1[source][lane] = pick1[source] && (lane >= start1[source]) && (lane < end1[source]);
      end
    end

    starts1 = 3'd0;
    for (int source = 0; source < 4; source++) begin
      ends1[source] = 2'd0;
      if (follows && (remaining1 <= {3'd0, capacity1}) && (follow_source == source[1:0])) begin
        ends1[source] = ends1[source] + 2'd1;
      end
      if (pick1[source] && !runs_on[source]) begin
        ends1[source] = ends1[source] + 2'd1;
      end
      if (pick1[source]) begin
        starts1 = starts1 + 3'd1;
      end
    end
  end

  // S1 continuing TLP, tracked beat by beat
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      follow_template <= 8'd0;
      follow_dword <= 6'd0;
      follow_source <= 2'd0;
    end else if (advance && valid1) begin
      if (runs_on != 4'd0) begin
        follow_template <= template_line[runner];
        follow_dword <= {2'd0, capacity1} - {3'd0, start1[runner]};
        follow_source <= runner;
      end else if (follows && (remaining1 > {3'd0, capacity1})) begin
        follow_dword <= follow_dword + {2'd0, capacity1};
      end
    end
  end

  // S2 registers, taken as the template store reads
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      index2 <= 3'd0;
      lane_follow2 <= 8'd0;
      lane_owner2 <= '0;
      start2 <= '0;
      rotate2 <= 3'd0;
      hold_store2 <= 1'b0;
      hold_source2 <= 4'd0;
      refill2 <= 1'b0;
      refill_source2 <= 2'd0;
      ends2 <= '0;
    end else if (advance) begin
      valid2 <= valid1 && !flush;
      index2 <= index1;
      lane_follow2 <= lane_follow1;
      lane_owner2 <= lane_owner1;
      start2 <= start1;
      rotate2 <= rotate1;
      hold_store2 <= valid1 && !flush && ((follow_fetch && (remaining1 > {3'd0, capacity1})) || first_fetch);
      hold_source2 <= (valid1 && !flush && !first_fetch) ? runs_on : 4'd0;
      refill2 <= refill1;
      refill_source2 <= refill_source1;
      ends2 <= ends1;
    end
  end

  // S2 merge, one AND-OR a lane
  always_comb begin
    window = {store_read_data, held_line};
    for (int lane = 0; lane < 8; lane++) begin
      merged_lane = 32'd0;
      for (int rotation = 0; rotation < 8; rotation++) begin
        if (lane_follow2[lane] && (rotate2 == rotation[2:0])) begin
          merged_lane = merged_lane | window[32*(lane + rotation) +: 32];
        end
      end
      for (int source = 0; source < 4; source++) begin
        for (int shift = 0; shift <= lane; shift++) begin
          if (lane_owner2[source][lane] && (start2[source] == shift[2:0])) begin
            merged_lane = merged_lane | first_line[source][32*(lane - shift) +: 32];
          end
        end
      end
      merged[32*lane +: 32] = merged_lane;
    end
  end

  // S2 line registers, each source's first line and the held line behind a clock gate of
  // its own that opens in reset and in the cycles that load it
  logic       held_load;
  logic       held_clk;
  logic [3:0] first_load;
  logic [3:0] first_clk;

  assign held_load = rst | (advance & (hold_store2 | (|hold_source2)));

  clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_load) begin
      if (rst) begin
        held_line <= '0;
      end else if (advance) begin
        if (hold_store2) begin
          held_line <= store_read_data;
        end else begin
          for (int source = 0; source < 4; source++) begin
            if (hold_source2[source]) begin
              held_line <= first_line[source];
            end
          end
        end
      end
    end
  end

  for (genvar source = 0; source < 4; source++) begin : g_source
    assign first_load[source] = rst | (advance & refill2 & (refill_source2 == 2'(source)));

    clock_gate u_first_gate (
      .clk(clk),
      .enable(first_load[source]),
      .test_enable(test_enable),
      .gated_clk(first_clk[source])
    );

    always_ff @(posedge first_clk[source]) begin
      if (first_load[source]) begin
        if (rst) begin
          first_line[source] <= '0;
        end else begin
          first_line[source] <= store_read_data;
        end
      end
    end
  end

  // S3 output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
      out_index <= 3'd0;
      out_ends <= '0;
      out_data <= '0;
    end else if (advance) begin
      out_valid <= valid2;
      out_index <= index2;
      out_ends <= ends2;
      out_data <= merged;
    end
  end

  assign fifo_write = out_valid && !flush && ((out_index != 3'd0) || fifo_room);
  assign fifo_write_data = out_data;

  // TLPs count as written when the last beat of their flit is
  always_comb begin
    closed_tlps = 8'd0;
    for (int source = 0; source < 4; source++) begin
      closed_tlps = closed_tlps + {3'd0, flit_tally[source]} + {6'd0, out_ends[source]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      flit_tally <= '0;
      flit_done <= 1'b0;
      flit_tlps <= '0;
    end else begin
      flit_done <= fifo_write && (out_index == 3'd7);
      if (fifo_write) begin
        for (int source = 0; source < 4; source++) begin
          flit_tlps[source] <= flit_tally[source] + {3'd0, out_ends[source]};
          flit_tally[source] <= (out_index == 3'd7) ? 5'd0 : flit_tally[source] + {3'd0, out_ends[source]};
        end
      end
    end
  end

  // TLPs started and not yet written are dropped by a FIFO reset
  always_ff @(posedge clk) begin
    if (rst) begin
      open_tlps <= 8'd0;
      drop <= 1'b0;
      drop_tlps <= 8'd0;
    end else if (flush) begin
      open_tlps <= 8'd0;
      drop <= 1'b1;
      drop_tlps <= open_tlps + (valid1 ? {5'd0, starts1} : 8'd0);
    end else begin
      drop <= 1'b0;
      drop_tlps <= 8'd0;
      if (fifo_write && (out_index == 3'd7)) begin
        open_tlps <= open_tlps + ((advance && valid1) ? {5'd0, starts1} : 8'd0) - closed_tlps;
      end else begin
        open_tlps <= open_tlps + ((advance && valid1) ? {5'd0, starts1} : 8'd0);
      end
    end
  end

  assign busy = scheduler_busy || valid1 || valid2 || out_valid || refill2;

  always_ff @(posedge clk) begin
    if (!rst && advance && valid1) begin
      assert (!(follow_fetch && first_fetch)) else $error("two template reads in one beat");
    end
  end

endmodule
