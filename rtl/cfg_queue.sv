module cfg_queue #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     not_empty,
  output logic [$clog2(DEPTH):0]   count,

  input  logic                     test_enable
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic push_taken;
  logic pop_taken;
  logic [INDEX_BITS:0] count_next;

  assign push_taken = push & (count != DEPTH[INDEX_BITS:0]);
  assign pop_taken = pop & not_empty;

  always_comb begin
    count_next = count;
    if (push_taken && !pop_taken) begin
      count_next = count + 1'b1;
    end else if (pop_taken && !push_taken) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push_taken) begin
        write_index <= write_index + 1'b1;
      end
      if (pop_taken) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // entries behind a clock gate that opens in reset and on a push
  logic entry_load;
  logic entry_clk;

  assign entry_load = rst | push_taken;

  clock_gate u_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (entry_load) begin
      if (rst) begin
        for (int index = 0; index < DEPTH; index++) begin
          entries[index] <= '0;
        end
      end else if (push_taken) begin
        entries[write_index] <= push_data;
      end
    end
  end

  assign head = entries[read_index];
  assign not_empty = count != '0;

endmodule
