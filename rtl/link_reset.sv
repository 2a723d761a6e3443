module link_reset (
  input  logic core_clk,
  input  logic core_rst,
  input  logic line_clk,
  input  logic line_rst,
  input  logic line_idle,
  output logic core_link_rst,
  output logic line_link_rst
);

  // the line halves clear their crossing registers four cycles into a hold and the core
  // halves at once, so a side counts its halves cleared after six cycles of hold
  localparam int CLEARED_CYCLES = 6;

  logic core_flag;
  logic core_pending;
  logic core_request;
  logic core_release;
  logic core_hold;
  logic [CLEARED_CYCLES-1:0] core_history;
  logic core_cleared;
  logic core_ack;
  logic line_hold_seen;
  logic line_flag_seen;
  logic line_ack_seen;

  logic line_flag;
  logic line_pending;
  logic line_request;
  logic line_release;
  logic line_taken;
  logic line_taken_next;
  logic line_hold;
  logic [CLEARED_CYCLES-1:0] line_history;
  logic line_cleared;
  logic line_ack;
  logic core_flag_seen;
  logic core_ack_seen;

  // core side synchronizers
  sync_2ff u_line_hold_sync (
    .clk(core_clk),
    .data_in(line_hold),
    .data_out(line_hold_seen)
  );

  sync_2ff u_line_flag_sync (
    .clk(core_clk),
    .data_in(line_flag),
    .data_out(line_flag_seen)
  );

  sync_2ff u_line_ack_sync (
    .clk(core_clk),
    .data_in(line_ack),
    .data_out(line_ack_seen)
  );

  // core flag, raised only once the line has dropped its last acknowledge
  assign core_request = core_rst | core_pending;
  assign core_release = ~core_rst & line_ack_seen & core_cleared;

  always_ff @(posedge core_clk) begin
    core_flag <= (core_request & ~line_ack_seen) | (core_flag & ~core_release);
    core_pending <= core_request & ~core_flag & line_ack_seen;
  end

  // the core half is held only while it sees the line half held, even in a core reset.
  // The line half takes a core flag only between flits, and a core half cleared before
  // that would show the running line half a pointer jump. These flops take no reset,
  // which would enter or leave the hold out of order, and they settle within a few
  // cycles of the line side's reset.
  always_ff @(posedge core_clk) begin
    core_hold <= line_hold_seen;
    if (core_hold) begin
      core_history <= {core_history[CLEARED_CYCLES-2:0], 1'b1};
    end else begin
      core_history <= '0;
    end
  end

  assign core_cleared = core_history[CLEARED_CYCLES-1];

  // acknowledge of the line flag
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= line_flag_seen & core_cleared;
    end
  end

  assign core_link_rst = core_hold;

  // line side synchronizers
  sync_2ff u_core_flag_sync (
    .clk(line_clk),
    .data_in(core_flag),
    .data_out(core_flag_seen)
  );

  sync_2ff u_core_ack_sync (
    .clk(line_clk),
    .data_in(core_ack),
    .data_out(core_ack_seen)
  );

  // line flag
  assign line_request = line_rst | line_pending;
  assign line_release = ~line_rst & core_ack_seen & line_cleared;

  always_ff @(posedge line_clk) begin
    line_flag <= (line_request & ~core_ack_seen) | (line_flag & ~line_release);
    line_pending <= line_request & ~line_flag & core_ack_seen;
  end

  // the core flag is taken between flits, and the hold starts in the same edge, so that
  // the next flit cannot be chosen
  assign line_taken_next = core_flag_seen & (line_taken | line_idle);

  always_ff @(posedge line_clk) begin
    if (line_rst) begin
      line_taken <= 1'b0;
      line_hold <= 1'b1;
    end else begin
      line_taken <= line_taken_next;
      line_hold <= line_pending | line_flag | line_taken_next;
    end
  end

  // hold history, which follows the hold itself
  always_ff @(posedge line_clk) begin
    if (line_hold) begin
      line_history <= {line_history[CLEARED_CYCLES-2:0], 1'b1};
    end else begin
      line_history <= '0;
    end
  end

  assign line_cleared = line_history[CLEARED_CYCLES-1];

  // acknowledge of the core flag
  always_ff @(posedge line_clk) begin
    if (line_rst) begin
      line_ack <= 1'b0;
    end else begin
      line_ack <= line_taken & line_cleared;
    end
  end

  assign line_link_rst = line_hold;

endmodule
