module flit_dll
  import flit_dll_pkg::*;
#(
  parameter int FAULT_SLOTS = 8
) (
  // clocks
  input  logic         core_clk,
  input  logic         pclk,
  input  logic         scan_clk,

  // reset and test
  input  logic         core_rst_n,
  input  logic         pclk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PIPE transmit
  output logic [255:0] pipe_tx_data,
  output logic         pipe_tx_valid,
  output logic         pipe_tx_flit_start,

  // PIPE receive
  input  logic [255:0] pipe_rx_data,
  input  logic         pipe_rx_valid,
  input  logic         pipe_rx_flit_start,
  input  logic         pipe_phy_ready,

  // receive trace
  output logic [255:0] trace_data,
  output logic         trace_valid,
  output logic [18:0]  trace_tag,

  // host stream in
  input  logic [63:0]  host_in_data,
  input  logic         host_in_valid,
  input  logic         host_in_first,
  output logic         host_in_ready,

  // host stream out
  output logic [63:0]  host_out_data,
  output logic         host_out_valid,
  output logic         host_out_first,
  input  logic         host_out_ready
);

  localparam int SLOT_INDEX_BITS = $clog2(FAULT_SLOTS);

  // clock roots
  logic core_clk_root;
  logic line_clk_root;

  // resets
  logic core_rst;
  logic line_rst;
  logic core_link_rst;
  logic line_link_rst;

  // script engine control and status
  logic         script_start;
  logic         script_stop;
  logic         script_loop;
  logic [7:0]   script_first;
  logic [7:0]   script_last;
  logic         script_running;
  logic [7:0]   script_pointer;
  logic         script_done;
  logic [127:0] tlp_counts;
  logic [31:0]  flit_count;
  logic [31:0]  drop_count;

  // host access to the template store and command list
  logic         mem_request;
  logic         mem_write;
  logic         mem_space;
  logic [7:0]   mem_address;
  logic [255:0] mem_write_data;
  logic [255:0] mem_read_data;
  logic         mem_done;

  // line register requests through the bridge
  logic         bridge_request;
  logic         bridge_write;
  logic         bridge_space;
  logic [7:0]   bridge_address;
  logic [63:0]  bridge_write_data;
  logic         bridge_ready;
  logic         bridge_response;
  logic [63:0]  bridge_read_data;
  logic         line_down;
  logic         lreg_valid;
  logic         lreg_write;
  logic         lreg_space;
  logic [7:0]   lreg_address;
  logic [63:0]  lreg_write_data;
  logic [63:0]  lreg_read_data;

  // core-to-line FIFO
  logic         fifo_write;
  logic [255:0] fifo_write_data;
  logic         fifo_room;
  logic         fifo_flit_available;
  logic         fifo_read_start;
  logic [255:0] fifo_read_data;
  logic         fifo_read_idle;

  // replay store
  logic         store_read;
  logic [6:0]   store_read_slot;
  logic [2:0]   store_read_beat;
  logic [255:0] store_read_data;
  logic         store_write;
  logic [6:0]   store_write_slot;
  logic [2:0]   store_write_beat;

  // transmit beat descriptor
  logic         tx_beat_valid;
  logic [2:0]   tx_beat_index;
  logic [1:0]   tx_source;
  logic [9:0]   tx_seq;
  logic [15:0]  tx_flit_index;
  logic [1:0]   tx_count;

  // acknowledgments
  logic         rx_ack_valid;
  logic [1:0]   rx_ack_type;
  logic [9:0]   rx_ack_seq;
  logic [1:0]   ack_out_type;
  logic [9:0]   ack_out_seq;
  logic         ack_out_pending;
  logic         ack_out_taken;

  // line configuration
  logic         cfg_tx_enable;
  logic         cfg_selective_nak;
  logic [15:0]  cfg_replay_timeout;
  logic         cfg_force_replay;
  logic         cfg_index_clear;

  // fault slots
  logic                       fault_write;
  logic [SLOT_INDEX_BITS:0]   fault_address;
  logic [63:0]                fault_write_data;
  logic [63:0]                fault_read_data;
  logic [FAULT_SLOTS-1:0]     fault_arm;
  logic [FAULT_SLOTS-1:0]     fault_disarm;
  logic [FAULT_SLOTS-1:0]     fault_armed;
  logic [FAULT_SLOTS-1:0]     fault_fired;

  // line status and events
  logic [9:0]   tx_next_seq;
  logic [9:0]   tx_oldest_seq;
  logic [7:0]   tx_outstanding;
  logic         replay_active;
  logic [9:0]   rx_expected_seq;
  logic         event_tx_scripted;
  logic         event_tx_replayed;
  logic         event_tx_idle;
  logic         event_replay_timeout;
  logic         event_rx_flit;
  logic         event_rx_corrected;
  logic         event_rx_uncorrectable;
  logic         event_rx_crc_error;
  logic         event_rx_seq_error;
  logic         event_rx_duplicate;
  logic         event_rx_nak;

  // clock controllers at the clock roots
  occ u_occ_core (
    .fast_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(core_clk_root)
  );

  occ u_occ_pclk (
    .fast_clk(pclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(line_clk_root)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(core_clk_root),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  reset_sync u_line_reset (
    .clk(line_clk_root),
    .rst_n(pclk_rst_n),
    .test_mode(test_mode),
    .rst(line_rst)
  );

  // joint reset of the FIFO and the bridge
  link_reset u_link_reset (
    .core_clk(core_clk_root),
    .core_rst(core_rst),
    .line_clk(line_clk_root),
    .line_rst(line_rst),
    .line_idle(fifo_read_idle),
    .core_link_rst(core_link_rst),
    .line_link_rst(line_link_rst)
  );

  // core domain
  cfg_decoder #(
    .FAULT_SLOTS(FAULT_SLOTS)
  ) u_cfg_decoder (
    .clk(core_clk_root),
    .rst(core_rst),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_first(host_in_first),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_first(host_out_first),
    .host_out_ready(host_out_ready),
    .script_start(script_start),
    .script_stop(script_stop),
    .script_loop(script_loop),
    .script_first(script_first),
    .script_last(script_last),
    .script_running(script_running),
    .script_pointer(script_pointer),
    .script_done(script_done),
    .tlp_counts(tlp_counts),
    .flit_count(flit_count),
    .drop_count(drop_count),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_space(mem_space),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data),
    .mem_done(mem_done),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_space(bridge_space),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_ready(bridge_ready),
    .bridge_response(bridge_response),
    .bridge_read_data(bridge_read_data),
    .line_down(line_down),
    .test_enable(scan_en)
  );

  script_engine u_script_engine (
    .clk(core_clk_root),
    .rst(core_rst),
    .fifo_rst(core_link_rst),
    .script_start(script_start),
    .script_stop(script_stop),
    .script_loop(script_loop),
    .script_first(script_first),
    .script_last(script_last),
    .script_running(script_running),
    .script_pointer(script_pointer),
    .script_done(script_done),
    .tlp_counts(tlp_counts),
    .flit_count(flit_count),
    .drop_count(drop_count),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_space(mem_space),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data),
    .mem_done(mem_done),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data),
    .fifo_room(fifo_room),
    .test_enable(scan_en)
  );

  // crossings
  cfg_bridge u_cfg_bridge (
    .core_clk(core_clk_root),
    .core_link_rst(core_link_rst),
    .request(bridge_request),
    .write(bridge_write),
    .space(bridge_space),
    .address(bridge_address),
    .write_data(bridge_write_data),
    .ready(bridge_ready),
    .response(bridge_response),
    .read_data(bridge_read_data),
    .line_down(line_down),
    .line_clk(line_clk_root),
    .line_link_rst(line_link_rst),
    .lreg_valid(lreg_valid),
    .lreg_write(lreg_write),
    .lreg_space(lreg_space),
    .lreg_address(lreg_address),
    .lreg_write_data(lreg_write_data),
    .lreg_read_data(lreg_read_data)
  );

  tx_fifo u_tx_fifo (
    .core_clk(core_clk_root),
    .core_link_rst(core_link_rst),
    .write(fifo_write),
    .write_data(fifo_write_data),
    .room(fifo_room),
    .line_clk(line_clk_root),
    .line_link_rst(line_link_rst),
    .flit_available(fifo_flit_available),
    .read_start(fifo_read_start),
    .read_data(fifo_read_data),
    .read_idle(fifo_read_idle)
  );

  // line domain
  replay_seq u_replay_seq (
    .clk(line_clk_root),
    .rst(line_rst),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_force_replay(cfg_force_replay),
    .cfg_index_clear(cfg_index_clear),
    .phy_ready(pipe_phy_ready),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_type(rx_ack_type),
    .rx_ack_seq(rx_ack_seq),
    .ack_out_pending(ack_out_pending),
    .ack_out_taken(ack_out_taken),
    .fifo_flit_available(fifo_flit_available),
    .fifo_read_start(fifo_read_start),
    .store_read(store_read),
    .store_read_slot(store_read_slot),
    .store_read_beat(store_read_beat),
    .store_write(store_write),
    .store_write_slot(store_write_slot),
    .store_write_beat(store_write_beat),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_index(tx_beat_index),
    .tx_source(tx_source),
    .tx_seq(tx_seq),
    .tx_flit_index(tx_flit_index),
    .tx_count(tx_count),
    .next_seq(tx_next_seq),
    .oldest_seq(tx_oldest_seq),
    .outstanding(tx_outstanding),
    .replay_active(replay_active),
    .event_tx_scripted(event_tx_scripted),
    .event_tx_replayed(event_tx_replayed),
    .event_tx_idle(event_tx_idle),
    .event_replay_timeout(event_replay_timeout),
    .test_enable(scan_en)
  );

  replay_store u_replay_store (
    .clk(line_clk_root),
    .read(store_read),
    .read_slot(store_read_slot),
    .read_beat(store_read_beat),
    .read_data(store_read_data),
    .write(store_write),
    .write_slot(store_write_slot),
    .write_beat(store_write_beat),
    .write_data(fifo_read_data)
  );

  tx_line #(
    .FAULT_SLOTS(FAULT_SLOTS)
  ) u_tx_line (
    .clk(line_clk_root),
    .rst(line_rst),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_index(tx_beat_index),
    .tx_source(tx_source),
    .tx_seq(tx_seq),
    .tx_flit_index(tx_flit_index),
    .tx_count(tx_count),
    .fifo_read_data(fifo_read_data),
    .store_read_data(store_read_data),
    .ack_out_type(ack_out_type),
    .ack_out_seq(ack_out_seq),
    .ack_out_taken(ack_out_taken),
    .fault_write(fault_write),
    .fault_address(fault_address),
    .fault_write_data(fault_write_data),
    .fault_read_data(fault_read_data),
    .fault_arm(fault_arm),
    .fault_disarm(fault_disarm),
    .fault_armed(fault_armed),
    .fault_fired(fault_fired),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_valid(pipe_tx_valid),
    .pipe_tx_flit_start(pipe_tx_flit_start),
    .test_enable(scan_en)
  );

  rx_line u_rx_line (
    .clk(line_clk_root),
    .rst(line_rst),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_flit_start(pipe_rx_flit_start),
    .phy_ready(pipe_phy_ready),
    .cfg_selective_nak(cfg_selective_nak),
    .trace_data(trace_data),
    .trace_valid(trace_valid),
    .trace_tag(trace_tag),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_type(rx_ack_type),
    .rx_ack_seq(rx_ack_seq),
    .ack_out_type(ack_out_type),
    .ack_out_seq(ack_out_seq),
    .ack_out_pending(ack_out_pending),
    .ack_out_taken(ack_out_taken),
    .expected_seq(rx_expected_seq),
    .event_rx_flit(event_rx_flit),
    .event_rx_corrected(event_rx_corrected),
    .event_rx_uncorrectable(event_rx_uncorrectable),
    .event_rx_crc_error(event_rx_crc_error),
    .event_rx_seq_error(event_rx_seq_error),
    .event_rx_duplicate(event_rx_duplicate),
    .event_rx_nak(event_rx_nak),
    .test_enable(scan_en)
  );

  line_regs #(
    .FAULT_SLOTS(FAULT_SLOTS)
  ) u_line_regs (
    .clk(line_clk_root),
    .rst(line_rst),
    .lreg_valid(lreg_valid),
    .lreg_write(lreg_write),
    .lreg_space(lreg_space),
    .lreg_address(lreg_address),
    .lreg_write_data(lreg_write_data),
    .lreg_read_data(lreg_read_data),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_selective_nak(cfg_selective_nak),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_force_replay(cfg_force_replay),
    .cfg_index_clear(cfg_index_clear),
    .fault_write(fault_write),
    .fault_address(fault_address),
    .fault_write_data(fault_write_data),
    .fault_read_data(fault_read_data),
    .fault_arm(fault_arm),
    .fault_disarm(fault_disarm),
    .fault_armed(fault_armed),
    .fault_fired(fault_fired),
    .tx_next_seq(tx_next_seq),
    .tx_oldest_seq(tx_oldest_seq),
    .tx_outstanding(tx_outstanding),
    .replay_active(replay_active),
    .tx_flit_index(tx_flit_index),
    .rx_expected_seq(rx_expected_seq),
    .rx_ack_seq(ack_out_seq),
    .event_tx_scripted(event_tx_scripted),
    .event_tx_replayed(event_tx_replayed),
    .event_tx_idle(event_tx_idle),
    .event_replay_timeout(event_replay_timeout),
    .event_rx_flit(event_rx_flit),
    .event_rx_corrected(event_rx_corrected),
    .event_rx_uncorrectable(event_rx_uncorrectable),
    .event_rx_crc_error(event_rx_crc_error),
    .event_rx_seq_error(event_rx_seq_error),
    .event_rx_duplicate(event_rx_duplicate),
    .event_rx_nak(event_rx_nak),
    .test_enable(scan_en)
  );

  // scan chains are stitched in the layout; the outputs are tied until then
  assign scan_out = 8'h00;

endmodule
