module tx_fifo (
  input  logic         core_clk,
  input  logic         core_link_rst,
  input  logic         write,
  input  logic [255:0] write_data,
  output logic         room,
  input  logic         line_clk,
  input  logic         line_link_rst,
  output logic         flit_available,
  input  logic         read_start,
  output logic [255:0] read_data,
  output logic         read_idle
);

  // the read half goes quiet as soon as its link reset rises, but clears the pointer
  // that the core sees only four cycles later. link_reset holds the core half within
  // that time, and holds it only after the read half, so neither half ever sees a
  // pointer jump while it runs.
  localparam int CLEAR_CYCLES = 4;

  logic write_accept;
  logic [2:0] write_beat;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] write_count;
  logic room_q;

  logic [CLEAR_CYCLES-1:0] read_history;
  logic read_clear;
  logic reading;
  logic [2:0] read_beat;
  logic read_last;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] write_pointer_seen;
  logic available_q;
  logic read_enable;
  logic [5:0] read_address;
  logic [5:0] write_address;
  logic [255:0] macro_read_data;

  // write pointer
  assign write_accept = write & ~core_link_rst;

  always_comb begin
    write_pointer_next = write_pointer;
    if (write_accept && write_beat == 3'd7) begin
      write_pointer_next = write_pointer + 4'd1;
    end
  end

  // a gap inside a flit means that the writer dropped it, as the script engine does in
  // a core reset before link_reset holds this half, so the partial flit is discarded.
  always_ff @(posedge core_clk) begin
    if (core_link_rst || !write_accept) begin
      write_beat <= 3'd0;
    end else begin
      write_beat <= write_beat + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_link_rst && write && write_beat == 3'd0) begin
      assert (room_q) else $error("tx_fifo: flit started without room");
    end
  end

  // read pointer into the core domain
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
    sync_2ff u_sync (
      .clk(core_clk),
      .data_in(read_gray[bit_index]),
      .data_out(read_gray_seen[bit_index])
    );
  end

  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

  // room for a whole flit, counting a flit that completes in this cycle
  assign write_count = write_pointer_next - read_pointer_seen;

  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      room_q <= 1'b0;
    end else begin
      room_q <= write_count != 4'd8;
    end
  end

  assign room = room_q & ~core_link_rst;

  // macros, beat bits 64i+63:64i in bank i
  assign write_address = {write_pointer[2:0], write_beat};

  ram_2clk_64x64 u_bank0 (
    .write_clk(core_clk),
    .write_enable(write_accept),
    .write_address(write_address),
    .write_data(write_data[63:0]),
    .read_clk(line_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_read_data[63:0])
  );

  ram_2clk_64x64 u_bank1 (
    .write_clk(core_clk),
    .write_enable(write_accept),
    .write_address(write_address),
    .write_data(write_data[127:64]),
    .read_clk(line_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_read_data[127:64])
  );

  ram_2clk_64x64 u_bank2 (
    .write_clk(core_clk),
    .write_enable(write_accept),
    .write_address(write_address),
    .write_data(write_data[191:128]),
    .read_clk(line_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_read_data[191:128])
  );

  ram_2clk_64x64 u_bank3 (
    .write_clk(core_clk),
    .write_enable(write_accept),
    .write_address(write_address),
    .write_data(write_data[255:192]),
    .read_clk(line_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_read_data[255:192])
  );

  // read half hold history, which follows the link reset itself
  always_ff @(posedge line_clk) begin
    if (line_link_rst) begin
      read_history <= {read_history[CLEAR_CYCLES-2:0], 1'b1};
    end else begin
      read_history <= '0;
    end
  end

  assign read_clear = line_link_rst & read_history[CLEAR_CYCLES-1];

  // write pointer into the line domain
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
    sync_2ff u_sync (
      .clk(line_clk),
      .data_in(write_gray[bit_index]),
      .data_out(write_gray_seen[bit_index])
    );
  end

  assign write_pointer_seen[3] = write_gray_seen[3];
  assign write_pointer_seen[2] = write_pointer_seen[3] ^ write_gray_seen[2];
  assign write_pointer_seen[1] = write_pointer_seen[2] ^ write_gray_seen[1];
  assign write_pointer_seen[0] = write_pointer_seen[1] ^ write_gray_seen[0];

  always_ff @(posedge line_clk) begin
    if (!line_link_rst && read_start) begin
      assert (flit_available) else $error("tx_fifo: read started with no flit available");
    end
  end

  // read sequence: beat 0 is addressed while idle, so a start needs no set-up
  assign read_last = reading & (read_beat == 3'd7);

  always_ff @(posedge line_clk) begin
    if (line_link_rst) begin
      reading <= 1'b0;
      read_beat <= 3'd0;
    end else if (read_start || (reading && !read_last)) begin
      reading <= 1'b1;
      read_beat <= read_beat + 3'd1;
    end else begin
      reading <= 1'b0;
      read_beat <= 3'd0;
    end
  end

  // the slot is released with its last read, before the core can see the new pointer
  always_comb begin
    read_pointer_next = read_pointer;
    if (read_last) begin
      read_pointer_next = read_pointer + 4'd1;
    end
  end

  always_ff @(posedge line_clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (!line_link_rst) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // complete flits beyond the one being read
  always_ff @(posedge line_clk) begin
    if (line_link_rst) begin
      available_q <= 1'b0;
    end else begin
      available_q <= write_pointer_seen != read_pointer_next;
    end
  end

  assign flit_available = available_q & ~reading & ~line_link_rst;

  // the last address cycle already counts as idle, so that link_reset can take its
  // flag between back-to-back flits
  assign read_idle = ~read_start & (~reading | read_last);

  assign read_enable = reading | available_q;
  assign read_address = {read_pointer[2:0], read_beat};

  // output register
  always_ff @(posedge line_clk) begin
    if (read_clear) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

endmodule
