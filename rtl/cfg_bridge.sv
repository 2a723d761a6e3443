module cfg_bridge (
  input  logic        core_clk,
  input  logic        core_link_rst,
  input  logic        request,
  input  logic        write,
  input  logic        space,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic        ready,
  output logic        response,
  output logic [63:0] read_data,
  output logic        line_down,
  input  logic        line_clk,
  input  logic        line_link_rst,
  output logic        lreg_valid,
  output logic        lreg_write,
  output logic        lreg_space,
  output logic [7:0]  lreg_address,
  output logic [63:0] lreg_write_data,
  input  logic [63:0] lreg_read_data
);

  // the line half goes quiet at once in its link reset and clears its toggle and read
  // data four cycles later, when link_reset has held the core half too. The core half
  // is held only after the line half. A toggle therefore never changes under a half
  // that is running, and a held write is never repeated.
  localparam int CLEAR_CYCLES = 4;

  logic busy;
  logic request_toggle;
  logic held_write;
  logic held_space;
  logic [7:0] held_address;
  logic [63:0] held_write_data;
  logic acknowledge_seen;

  logic [CLEAR_CYCLES-1:0] line_history;
  logic line_clear;
  logic request_seen;
  logic acknowledge_toggle;
  logic line_start;
  logic [63:0] held_read_data;

  sync_2ff u_acknowledge_sync (
    .clk(core_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  // request fields, held until the acknowledge returns
  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      request_toggle <= 1'b0;
      held_write <= 1'b0;
      held_space <= 1'b0;
      held_address <= 8'd0;
      held_write_data <= 64'd0;
    end else if (request && ready) begin
      request_toggle <= ~request_toggle;
      held_write <= write;
      held_space <= space;
      held_address <= address;
      held_write_data <= write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_link_rst && request) begin
      assert (!busy) else $error("cfg_bridge: request while busy");
    end
  end

  // response
  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      busy <= 1'b0;
      response <= 1'b0;
    end else if (request && ready) begin
      busy <= 1'b1;
      response <= 1'b0;
    end else if (busy && acknowledge_seen == request_toggle) begin
      busy <= 1'b0;
      response <= 1'b1;
    end else begin
      response <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      read_data <= 64'd0;
    end else if (busy && acknowledge_seen == request_toggle) begin
      read_data <= held_read_data;
    end
  end

  assign ready = ~busy & ~core_link_rst;
  assign line_down = core_link_rst;

  // line half hold history, which follows the link reset itself
  always_ff @(posedge line_clk) begin
    if (line_link_rst) begin
      line_history <= {line_history[CLEAR_CYCLES-2:0], 1'b1};
    end else begin
      line_history <= '0;
    end
  end

  assign line_clear = line_link_rst & line_history[CLEAR_CYCLES-1];

  sync_2ff u_request_sync (
    .clk(line_clk),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  // a new toggle is registered with its fields, then performed for one cycle
  assign line_start = (request_seen != acknowledge_toggle) & ~lreg_valid & ~line_link_rst;

  always_ff @(posedge line_clk) begin
    if (line_link_rst) begin
      lreg_valid <= 1'b0;
    end else begin
      lreg_valid <= line_start;
    end
  end

  always_ff @(posedge line_clk) begin
    if (line_clear) begin
      lreg_write <= 1'b0;
      lreg_space <= 1'b0;
      lreg_address <= 8'd0;
      lreg_write_data <= 64'd0;
    end else if (line_start) begin
      lreg_write <= held_write;
      lreg_space <= held_space;
      lreg_address <= held_address;
      lreg_write_data <= held_write_data;
    end
  end

  // read data is held with the acknowledge for the core to sample
  always_ff @(posedge line_clk) begin
    if (line_clear) begin
      acknowledge_toggle <= 1'b0;
      held_read_data <= 64'd0;
    end else if (lreg_valid && !line_link_rst) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      held_read_data <= lreg_read_data;
    end
  end

endmodule
