module replay_store (
  input  logic         clk,
  input  logic         read,
  input  logic [6:0]   read_slot,
  input  logic [2:0]   read_beat,
  output logic [255:0] read_data,
  input  logic         write,
  input  logic [6:0]   write_slot,
  input  logic [2:0]   write_beat,
  input  logic [255:0] write_data
);

  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [3:0]   bank_enable;
  logic [7:0]   read_address;
  logic [7:0]   write_address;
  logic [7:0]   bank_address [4];
  logic [255:0] bank_data [4];
  logic [3:0]   lane_bank [4];

  // bank and address decode
  assign read_address = {read_slot, read_beat[0]};
  assign write_address = {write_slot, write_beat[0]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = read && (read_beat[2:1] == bank[1:0]);
      bank_write[bank] = write && (write_beat[2:1] == bank[1:0]);
      bank_enable[bank] = bank_read[bank] || bank_write[bank];
      bank_address[bank] = bank_write[bank] ? write_address : read_address;
    end
  end

  // banks
  ram_sp_256x256 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(bank_data[0])
  );

  ram_sp_256x256 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(bank_data[1])
  );

  ram_sp_256x256 u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(bank_data[2])
  );

  ram_sp_256x256 u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(bank_data[3])
  );

  // output register
  // The one-hot bank of the last read is held once for each 64-bit lane, because a single
  // select reached all 256 output multiplexers only through a long buffer tree. These
  // registers hold data for beats that the descriptor qualifies, so they have no reset.
  always_ff @(posedge clk) begin
    if (read) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_bank[lane] <= 4'b0001 << read_beat[2:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_data[64*lane +: 64] <= ({64{lane_bank[lane][0]}} & bank_data[0][64*lane +: 64])
                                | ({64{lane_bank[lane][1]}} & bank_data[1][64*lane +: 64])
                                | ({64{lane_bank[lane][2]}} & bank_data[2][64*lane +: 64])
                                | ({64{lane_bank[lane][3]}} & bank_data[3][64*lane +: 64]);
    end
  end

  // A read that meets a write in one bank loses to the write, so the stored flit stays whole.
  always_ff @(posedge clk) begin
    if (read && write) begin
      bank_collision: assert (read_beat[2:1] != write_beat[2:1])
        else $error("replay store bank %0d read and written in one cycle", read_beat[2:1]);
    end
  end

endmodule
