module line_regs
  import flit_dll_pkg::*;
#(
  parameter int FAULT_SLOTS = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  // register access from the bridge
  input  logic                         lreg_valid,
  input  logic                         lreg_write,
  input  logic                         lreg_space,
  input  logic [7:0]                   lreg_address,
  input  logic [63:0]                  lreg_write_data,
  output logic [63:0]                  lreg_read_data,

  // configuration
  output logic                         cfg_tx_enable,
  output logic                         cfg_selective_nak,
  output logic [15:0]                  cfg_replay_timeout,
  output logic                         cfg_force_replay,
  output logic                         cfg_index_clear,

  // fault slots
  output logic                         fault_write,
  output logic [$clog2(FAULT_SLOTS):0] fault_address,
  output logic [63:0]                  fault_write_data,
  input  logic [63:0]                  fault_read_data,
  output logic [FAULT_SLOTS-1:0]       fault_arm,
  output logic [FAULT_SLOTS-1:0]       fault_disarm,
  input  logic [FAULT_SLOTS-1:0]       fault_armed,
  input  logic [FAULT_SLOTS-1:0]       fault_fired,

  // status
  input  logic [9:0]                   tx_next_seq,
  input  logic [9:0]                   tx_oldest_seq,
  input  logic [7:0]                   tx_outstanding,
  input  logic                         replay_active,
  input  logic [15:0]                  tx_flit_index,
  input  logic [9:0]                   rx_expected_seq,
  input  logic [9:0]                   rx_ack_seq,

  // events
  input  logic                         event_tx_scripted,
  input  logic                         event_tx_replayed,
  input  logic                         event_tx_idle,
  input  logic                         event_replay_timeout,
  input  logic                         event_rx_flit,
  input  logic                         event_rx_corrected,
  input  logic                         event_rx_uncorrectable,
  input  logic                         event_rx_crc_error,
  input  logic                         event_rx_seq_error,
  input  logic                         event_rx_duplicate,
  input  logic                         event_rx_nak,

  input  logic                         test_enable
);

  localparam int COUNTERS = 12;
  localparam int FIRST_COUNTER = 8;

  logic                   register_write;
  logic                   tx_enable;
  logic                   selective_nak;
  logic [15:0]            replay_timeout;
  logic [COUNTERS-1:0]    event_count;
  logic [COUNTERS-1:0]    counter_clear;
  logic [COUNTERS-1:0][31:0] counter;
  logic                   scripted_delayed;
  logic [15:0]            last_flit_index;
  logic                   fault_in_range;
  logic [63:0]            register_read_data;

  assign register_write = lreg_valid && lreg_write && !lreg_space;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable <= 1'b1;
      selective_nak <= 1'b0;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      cfg_force_replay <= 1'b0;
      cfg_index_clear <= 1'b0;
      fault_arm <= '0;
      fault_disarm <= '0;
    end else begin
      cfg_force_replay <= 1'b0;
      cfg_index_clear <= 1'b0;
      fault_arm <= '0;
      fault_disarm <= '0;

      if (register_write) begin
        case (lreg_address)
          LREG_LINE_CONTROL: begin
            tx_enable <= lreg_write_data[0];
            selective_nak <= lreg_write_data[1];
            cfg_index_clear <= lreg_write_data[3];
            cfg_force_replay <= lreg_write_data[4];
          end
          LREG_REPLAY_TIMEOUT: begin
            replay_timeout <= lreg_write_data[15:0];
          end
          LREG_FAULT_ARM: begin
            fault_arm <= lreg_write_data[FAULT_SLOTS-1:0];
          end
          LREG_FAULT_DISARM: begin
            fault_disarm <= lreg_write_data[FAULT_SLOTS-1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign cfg_tx_enable = tx_enable;
  assign cfg_selective_nak = selective_nak;
  assign cfg_replay_timeout = replay_timeout;

  // event stage
  // The events come from all over the line side, so they are registered here once and the
  // counters take them a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count[0] <= event_tx_scripted || event_tx_replayed || event_tx_idle;
      event_count[1] <= event_tx_scripted;
      event_count[2] <= event_tx_replayed;
      event_count[3] <= event_tx_idle;
      event_count[4] <= event_rx_flit;
      event_count[5] <= event_rx_corrected;
      event_count[6] <= event_rx_uncorrectable;
      event_count[7] <= event_rx_crc_error;
      event_count[8] <= event_rx_seq_error;
      event_count[9] <= event_rx_nak;
      event_count[10] <= event_replay_timeout;
      event_count[11] <= event_rx_duplicate;
    end
  end

  // counters
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = register_write && (lreg_address == 8'(FIRST_COUNTER + index));
    end
  end

  // each counter sits behind a clock gate of its own, open in reset and in the cycles that
  // clear or count it
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0] counter_clk;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_load[index] = rst | counter_clear[index] | event_count[index];

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_load[index]),
      .test_enable(test_enable),
      .gated_clk(counter_clk[index])
    );

    always_ff @(posedge counter_clk[index]) begin
      if (counter_load[index]) begin
        if (rst || counter_clear[index]) begin
          counter[index] <= '0;
        end else begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // last scripted flit index
  // The descriptor carries a flit's index from two cycles after its choice, so the index is
  // taken one cycle after the registered event.
  always_ff @(posedge clk) begin
    if (rst) begin
      scripted_delayed <= 1'b0;
      last_flit_index <= '0;
    end else begin
      scripted_delayed <= event_count[1];
      if (scripted_delayed) begin
        last_flit_index <= tx_flit_index;
      end
    end
  end

  // fault slots
  assign fault_in_range = 32'(lreg_address) < 32'(2 * FAULT_SLOTS);
  assign fault_write = lreg_valid && lreg_write && lreg_space && fault_in_range;
  assign fault_address = lreg_address[$clog2(FAULT_SLOTS):0];
  assign fault_write_data = lreg_write_data;

  // read data
  always_comb begin
    register_read_data = '0;
    case (lreg_address)
      LREG_LINE_CONTROL: begin
        register_read_data[0] = tx_enable;
        register_read_data[1] = selective_nak;
      end
      LREG_REPLAY_TIMEOUT: begin
        register_read_data[15:0] = replay_timeout;
      end
      LREG_TX_STATUS: begin
        register_read_data[9:0] = tx_next_seq;
        register_read_data[19:10] = tx_oldest_seq;
        register_read_data[27:20] = tx_outstanding;
        register_read_data[28] = replay_active;
      end
      LREG_RX_STATUS: begin
        register_read_data[9:0] = rx_expected_seq;
        register_read_data[19:10] = rx_ack_seq;
      end
      LREG_FAULT_ARM: begin
        register_read_data[FAULT_SLOTS-1:0] = fault_armed;
      end
      LREG_FAULT_FIRED: begin
        register_read_data[FAULT_SLOTS-1:0] = fault_fired;
      end
      LREG_FLIT_INDEX: begin
        register_read_data[15:0] = last_flit_index;
      end
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (lreg_address == 8'(FIRST_COUNTER + index)) begin
            register_read_data[31:0] = counter[index];
          end
        end
      end
    endcase
  end

  always_comb begin
    if (!lreg_space) begin
      lreg_read_data = register_read_data;
    end else if (fault_in_range) begin
      lreg_read_data = fault_read_data;
    end else begin
      lreg_read_data = '0;
    end
  end

endmodule
