`timescale 1ns / 1ps

module script_engine_tb;

  localparam int FIFO_FLITS = 8;
  localparam int MEASURED_FLITS = 256;
  localparam int SEED = 11;

  typedef enum int {
    DRAIN_ALWAYS,
    DRAIN_LINE,
    DRAIN_RANDOM
  } drain_t;

  logic          clk = 1'b0;
  logic          rst;
  logic          fifo_rst;
  logic          script_start;
  logic          script_stop;
  logic          script_loop;
  logic [7:0]    script_first;
  logic [7:0]    script_last;
  logic          script_running;
  logic [7:0]    script_pointer;
  logic          script_done;
  logic [127:0]  tlp_counts;
  logic [31:0]   flit_count;
  logic [31:0]   drop_count;
  logic          mem_request;
  logic          mem_write;
  logic          mem_space;
  logic [7:0]    mem_address;
  logic [255:0]  mem_write_data;
  logic [255:0]  mem_read_data;
  logic          mem_done;
  logic          fifo_write;
  logic [255:0]  fifo_write_data;
  logic          fifo_room;

  // commands of the running script, by template area
  int            area_source [32];
  int            area_length [32];
  int            area_count [32];
  int            area_gap [32];
  int            area_order [4][$];
  int            command_total;
  string         case_name;
  int            case_errors;

  // FIFO model
  drain_t        drain_mode;
  logic          line_enable;
  int            occupancy;
  int            drain_timer;
  int            beat_expected;
  int            last_write_cycle;
  longint        cycle;

  // payload parser
  int            tlp_area;
  int            tlp_dword;
  string         tlp_name;
  int            tail_area;
  int            tail_dword;
  string         tail_name;
  int            parsed [4];
  int            burst_area [4][$];
  int            burst_tlps [4][$];
  int            start_burst [4];
  int            start_flit [4];
  int            start_beat [4];
  bit            strict_order;
  int            nop_dwords;
  int            flits_seen;
  logic [31:0]   flit_payload [59];
  longint        flit_start_cycle [$];
  int            nops_in_flit [$];
  longint        header_cycle [4][$];
  int            served [$];
  int            errors;
  int            checks;

  script_engine dut (
    .clk(clk),
    .rst(rst),
    .fifo_rst(fifo_rst),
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
    .test_enable(1'b0)
  );

  always #0.5 clk = ~clk;

  function automatic logic [31:0] template_dword(input int area, input int dword);
    return {8'hA5, 8'(area), 8'(dword), 8'h3C};
  endfunction

  function automatic logic [63:0] burst_command(input int source, input int area, input int length, input int count, input int gap);
    return {2'd0, 2'(source), 8'(8 * area), 7'(length), 16'(count), 12'(gap), 17'd0};
  endfunction

  function automatic logic [63:0] plain_command(input int opcode);
    return {2'(opcode), 62'd0};
  endfunction

  // the first few errors of every case are printed, so that each failing case shows up
  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= 4) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic fault(input string kind, input string detail);
    fail($sformatf("%s, case %s: %s", kind, case_name, detail));
  endtask

  function automatic bit template_word(input logic [31:0] value);
    return value[31:24] == 8'hA5 && value[7:0] == 8'h3C && value[23:16] < 8'd32 && value[15:8] < 8'd64;
  endfunction

  function automatic string place(input logic [31:0] value);
    if (!template_word(value)) begin
      return $sformatf("%08x", value);
    end
    return $sformatf("line %0d dword %0d", 8 * int'(value[23:16]) + int'(value[15:11]), int'(value[10:8]));
  endfunction

  // FIFO: room counts whole flits, and the line side drains them while line_enable (LINE_CONTROL.tx_enable) is set
  assign fifo_room = (occupancy < FIFO_FLITS) && !fifo_rst;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst || fifo_rst) begin
      occupancy <= 0;
      beat_expected <= 0;
    end else begin
      if (fifo_write) begin
        if (beat_expected == 0 && !fifo_room) begin
          fail("beat 0 written without room");
        end
        if (beat_expected != 0 && longint'(last_write_cycle) != cycle - 1) begin
          fail("beats of a flit not consecutive");
        end
        last_write_cycle <= int'(cycle);
        beat_expected <= (beat_expected + 1) % 8;
      end else if (beat_expected != 0) begin
        fail("flit interrupted");
      end
      case (drain_mode)
        DRAIN_ALWAYS: begin
          drain_timer <= 0;
        end
        DRAIN_LINE: begin
          drain_timer <= (drain_timer + 1) % 9;
        end
        default: begin
          drain_timer <= $urandom_range(0, 15);
        end
      endcase
      occupancy <= occupancy + ((fifo_write && beat_expected == 7) ? 1 : 0) - (((drain_mode == DRAIN_ALWAYS || drain_timer == 0) && occupancy > 0 && line_enable) ? 1 : 0);
    end
  end

  // payload parser: TLPs are framed by their headers and lengths, and every dword is checked
  // against its template line and place
  task automatic close_tlp();
    int source;
    source = area_source[tlp_area];
    parsed[source]++;
    burst_tlps[source][burst_tlps[source].size() - 1]++;
    tlp_area = -1;
  endtask

  // a TLP that has reached its length is kept as the tail until a dword shows that it does
  // not run on, so that an overlong TLP is reported with its whole length
  task automatic end_tail();
    if (tail_area >= 0 && tail_dword != area_length[tail_area]) begin
      fault("wrong length", $sformatf("%s has %0d dwords, expected %0d", tail_name, tail_dword, area_length[tail_area]));
    end
    tail_area = -1;
  endtask

  task automatic parse_dword(input logic [31:0] value, input int flit_dword);
    int area;
    int dword;
    int source;
    int burst;
    int beat;
    longint beat_cycle;
    longint spacing;
    area = int'(value[23:16]);
    dword = int'(value[15:8]);
    beat = flit_dword / 8;
    beat_cycle = flit_start_cycle[flit_start_cycle.size() - 1] + longint'(beat);

    if (tail_area >= 0) begin
      if (template_word(value) && area == tail_area && dword == tail_dword) begin
        tail_dword++;
        return;
      end
      end_tail();
    end

    // a NOP or a header ends a TLP that is short
    if (tlp_area >= 0 && (value == 32'd0 || (template_word(value) && dword == 0))) begin
      fault("wrong length", $sformatf("%s has %0d dwords, expected %0d", tlp_name, tlp_dword, area_length[tlp_area]));
      close_tlp();
    end

    if (tlp_area < 0) begin
      if (value == 32'd0) begin
        nop_dwords++;
        return;
      end
      if (!template_word(value) || area_length[area] == 0) begin
        fault("bad TLP header", $sformatf("%s where a TLP starts", place(value)));
        return;
      end
      source = area_source[area];
      if (burst_area[source].size() == 0 || burst_area[source][burst_area[source].size() - 1] != area) begin
        burst_area[source].push_back(area);
        burst_tlps[source].push_back(0);
      end
      burst = burst_area[source].size() - 1;
      tlp_name = $sformatf("source %0d burst %0d TLP %0d", source, burst, burst_tlps[source][burst]);
      if (dword != 0) begin
        fault((dword < 8) ? "wrong dword" : "wrong template line", $sformatf("%s starts with %s, expected %s", tlp_name, place(value), place(template_dword(area, 0))));
      end

      // gap from the last TLP start of the same burst, in FIFO write cycles
      if (start_burst[source] == burst && header_cycle[source].size() > 0) begin
        spacing = beat_cycle - header_cycle[source][header_cycle[source].size() - 1];
        if (spacing < area_gap[area]) begin
          fault("gap not kept", $sformatf("%s starts %0d cycles after the last (flit %0d beat %0d, then flit %0d beat %0d), gap %0d",
            tlp_name, spacing, start_flit[source], start_beat[source], flits_seen, beat, area_gap[area]));
        end
      end
      start_burst[source] = burst;
      start_flit[source] = flits_seen;
      start_beat[source] = beat;
      header_cycle[source].push_back(beat_cycle);
      served.push_back(source);
      tlp_area = area;
      tlp_dword = 1;
    end else begin
      checks++;
      if (value != template_dword(tlp_area, tlp_dword)) begin
        fault((template_word(value) && area == tlp_area && dword / 8 == tlp_dword / 8) ? "wrong dword" : "wrong template line",
          $sformatf("%s dword %0d is %s, expected %s", tlp_name, tlp_dword, place(value), place(template_dword(tlp_area, tlp_dword))));
      end
      tlp_dword++;
    end

    if (tlp_dword == area_length[tlp_area]) begin
      tail_area = tlp_area;
      tail_dword = tlp_dword;
      tail_name = tlp_name;
      close_tlp();
    end
  endtask

  // flit collector
  always @(posedge clk) begin
    if (!rst && !fifo_rst && fifo_write) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (beat_expected == 7 && lane >= 3) begin
          if (fifo_write_data[32*lane +: 32] != 32'd0) begin
            fail("bytes 236 to 255 not zero");
          end
        end else begin
          flit_payload[8*beat_expected + lane] = fifo_write_data[32*lane +: 32];
        end
      end
      if (beat_expected == 0) begin
        flit_start_cycle.push_back(cycle);
      end
      if (beat_expected == 7) begin
        int nops_before;
        nops_before = nop_dwords;
        for (int dword = 0; dword < 59; dword++) begin
          parse_dword(flit_payload[dword], dword);
        end
        nops_in_flit.push_back(nop_dwords - nops_before);
        flits_seen++;
      end
    end
    if (fifo_rst && beat_expected != 0) begin
      flit_start_cycle.pop_back();
    end
    if (fifo_rst) begin
      tlp_area = -1;
      tail_area = -1;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic host_access(input bit write, input bit space, input int address, input logic [255:0] data, output logic [255:0] read_data);
    @(posedge clk);
    mem_request <= 1'b1;
    mem_write <= write;
    mem_space <= space;
    mem_address <= 8'(address);
    mem_write_data <= data;
    @(posedge clk);
    mem_request <= 1'b0;
    while (!mem_done) @(posedge clk);
    read_data = mem_read_data;
  endtask

  task automatic write_area(input int area);
    logic [255:0] line;
    logic [255:0] unused;
    for (int row = 0; row < 8; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        line[32*lane +: 32] = template_dword(area, 8 * row + lane);
      end
      host_access(1'b1, 1'b0, 8 * area + row, line, unused);
    end
  endtask

  task automatic write_command(input int address, input logic [63:0] command);
    logic [255:0] unused;
    host_access(1'b1, 1'b1, address, {192'd0, command}, unused);
  endtask

  task automatic clear_script(input string name);
    case_name = name;
    case_errors = 0;
    for (int area = 0; area < 32; area++) begin
      area_source[area] = 0;
      area_length[area] = 0;
      area_count[area] = 0;
      area_gap[area] = 0;
    end
    for (int source = 0; source < 4; source++) begin
      area_order[source].delete();
      parsed[source] = 0;
      burst_area[source].delete();
      burst_tlps[source].delete();
      start_burst[source] = -1;
      header_cycle[source].delete();
    end
    command_total = 0;
    tlp_area = -1;
    tail_area = -1;
    nop_dwords = 0;
    flits_seen = 0;
    flit_start_cycle.delete();
    nops_in_flit.delete();
    served.delete();
    strict_order = 1'b1;
  endtask

  // one burst command in the list, its template area written once
  task automatic add_burst(input int address, input int source, input int area, input int length, input int count, input int gap);
    area_source[area] = source;
    area_length[area] = (length < 3) ? 3 : (length > 64) ? 64 : length;
    area_count[area] = count;
    area_gap[area] = gap;
    area_order[source].push_back(area);
    command_total += count;
    write_area(area);
    write_command(address, burst_command(source, area, length, count, gap));
  endtask

  task automatic run_script(input int first, input int last, input int timeout);
    int waited;
    script_first <= 8'(first);
    script_last <= 8'(last);
    @(posedge clk);
    script_start <= 1'b1;
    @(posedge clk);
    script_start <= 1'b0;
    waited = 0;
    while (!script_done && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!script_done) begin
      fail("script did not end");
    end
    wait_cycles(4);
  endtask

  // bursts of every source in command order, each with its whole count unless the script was cut
  task automatic check_bursts(input bit complete);
    int expected;
    int seen;
    for (int source = 0; source < 4; source++) begin
      expected = area_order[source].size();
      seen = burst_area[source].size();
      for (int burst = 0; burst < expected || burst < seen; burst++) begin
        if (burst >= seen) begin
          if (complete) begin
            fault("lost TLP", $sformatf("source %0d burst %0d (line %0d) has 0 TLPs, expected %0d", source, burst, 8 * area_order[source][burst], area_count[area_order[source][burst]]));
          end
          break;
        end
        if (burst >= expected || burst_area[source][burst] != area_order[source][burst]) begin
          fault("TLP out of order", $sformatf("source %0d burst %0d is from line %0d, expected %s", source, burst, 8 * burst_area[source][burst],
            (burst >= expected) ? "no more bursts" : $sformatf("line %0d", 8 * area_order[source][burst])));
          break;
        end
        if (burst_tlps[source][burst] > area_count[burst_area[source][burst]] || (burst_tlps[source][burst] < area_count[burst_area[source][burst]] && (complete || burst < seen - 1))) begin
          fault((burst_tlps[source][burst] < area_count[burst_area[source][burst]]) ? "lost TLP" : "extra TLP",
            $sformatf("source %0d burst %0d has %0d TLPs, expected %0d", source, burst, burst_tlps[source][burst], area_count[burst_area[source][burst]]));
        end
      end
    end
  endtask

  task automatic check_counts(input string name, input int expected_drops);
    int written;
    int commanded;
    end_tail();
    written = 0;
    for (int source = 0; source < 4; source++) begin
      written += int'(tlp_counts[32*source +: 32]);
      if (int'(tlp_counts[32*source +: 32]) != parsed[source]) begin
        fail($sformatf("%s: TLP_COUNT%0d %0d, parsed %0d", name, source, tlp_counts[32*source +: 32], parsed[source]));
      end
    end
    if (int'(flit_count) != flits_seen) begin
      fail($sformatf("%s: FLIT_COUNT %0d, seen %0d", name, flit_count, flits_seen));
    end
    if (expected_drops >= 0 && int'(drop_count) != expected_drops) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", name, drop_count, expected_drops));
    end
    if (expected_drops >= 0 && written + int'(drop_count) != command_total) begin
      fail($sformatf("%s: %0d written and %0d dropped of %0d", name, written, drop_count, command_total));
    end
    if (expected_drops >= 0 && drop_count == 0) begin
      for (int source = 0; source < 4; source++) begin
        commanded = 0;
        foreach (area_order[source][burst]) begin
          commanded += area_count[area_order[source][burst]];
        end
        if (parsed[source] != commanded) begin
          fault((parsed[source] < commanded) ? "lost TLP" : "extra TLP", $sformatf("source %0d sent %0d TLPs, its bursts hold %0d", source, parsed[source], commanded));
        end
      end
    end
    if (strict_order) begin
      check_bursts(expected_drops >= 0 && drop_count == 0);
    end
    $display("%-12s %0d flits, %0d TLPs written, %0d dropped, %0d NOP dwords", name, flits_seen, written, drop_count, nop_dwords);
    if (tlp_area >= 0) begin
      fail($sformatf("%s: stream ends inside a TLP", name));
    end
    if (script_running) begin
      fail($sformatf("%s: still running", name));
    end
  endtask

  // cycles per flit over a window in which every source is saturated
  task automatic check_rate(input string name);
    longint span;
    int first;
    int nops;
    int slow;
    first = 16;
    if (flit_start_cycle.size() < first + MEASURED_FLITS + 1) begin
      fail($sformatf("%s: only %0d flits", name, flit_start_cycle.size()));
      return;
    end
    span = flit_start_cycle[first + MEASURED_FLITS] - flit_start_cycle[first];
    nops = 0;
    slow = 0;
    for (int flit = first; flit < first + MEASURED_FLITS; flit++) begin
      nops += nops_in_flit[flit];
      if (flit_start_cycle[flit + 1] - flit_start_cycle[flit] != 8) begin
        slow++;
      end
    end
    $display("%-12s %0d flits in %0d cycles, %0.3f cycles per flit, %0d NOP dwords, %0d gaps", name, MEASURED_FLITS, span, real'(span) / MEASURED_FLITS, nops, slow);
    if (span != 8 * MEASURED_FLITS || nops != 0) begin
      fail($sformatf("%s: rate below one flit every 8 cycles", name));
    end
  endtask

  task automatic saturated(input string name, input int length0, input int length1, input int length2, input int length3);
    int lengths [4];
    int count;
    lengths = '{length0, length1, length2, length3};
    clear_script(name);
    drain_mode = DRAIN_ALWAYS;
    for (int source = 0; source < 4; source++) begin
      // enough TLPs for every source to stay busy past the measured flits
      count = (MEASURED_FLITS + 64) * 59 / (lengths[0] + lengths[1] + lengths[2] + lengths[3]) + 1;
      add_burst(source, source, source, lengths[source], count, 0);
    end
    run_script(0, 3, 100000);
    check_rate(name);

    // round robin: once all four offer, the sources take turns
    for (int tlp = 64; tlp < served.size() - 64; tlp++) begin
      if (served[tlp] != (served[tlp - 1] + 1) % 4) begin
        fail($sformatf("%s: TLP %0d from source %0d after source %0d", name, tlp, served[tlp], served[tlp - 1]));
        break;
      end
    end
    check_counts(name, 0);
  endtask

  // the FIFO stops draining for a while, as with LINE_CONTROL.tx_enable at 0, and then drains
  // at the line rate, so the packer keeps waiting for room at the start of flits
  task automatic run_paused(input int last, input int pause_start, input int pause_length);
    drain_mode = DRAIN_LINE;
    fork
      run_script(0, last, 20000 + pause_start + pause_length);
      begin
        wait_cycles(pause_start);
        line_enable <= 1'b0;
        wait_cycles(pause_length);
        line_enable <= 1'b1;
      end
    join
    drain_mode = DRAIN_ALWAYS;
    check_counts(case_name, 0);
  endtask

  task automatic start_script(input int first, input int last);
    script_first <= 8'(first);
    script_last <= 8'(last);
    @(posedge clk);
    script_start <= 1'b1;
    @(posedge clk);
    script_start <= 1'b0;
  endtask

  // script_done pulses and script_running edges over a window, and the cycle of the first pulse
  task automatic count_ends(input int window, output int pulses, output int falls, output int rises, output int first_pulse);
    logic running_before;
    pulses = 0;
    falls = 0;
    rises = 0;
    first_pulse = 0;
    running_before = script_running;
    for (int step = 1; step <= window; step++) begin
      @(posedge clk);
      if (script_done) begin
        pulses++;
        if (first_pulse == 0) begin
          first_pulse = step;
        end
      end
      falls += (running_before && !script_running) ? 1 : 0;
      rises += (!running_before && script_running) ? 1 : 0;
      running_before = script_running;
    end
  endtask

  task automatic short_script(input string name, input bit end_command);
    clear_script(name);
    add_burst(0, 0, 28, 5, 40, 0);
    add_burst(1, 1, 29, 19, 12, 0);
    if (end_command) begin
      write_command(2, plain_command(2));
      // never issued, and a TLP from its area would fail the parser
      write_command(3, burst_command(2, 30, 4, 10, 0));
    end
  endtask

  // A stop in the cycle in which the script finishes must give exactly one script_done. A first
  // run without the stop gives the finishing cycle, and the stopped run checks that its first
  // script_done comes right after the stop.
  task automatic stop_at_finish(input string name, input bit end_command);
    int last;
    int finish;
    int pulses;
    int falls;
    int rises;
    int first_pulse;
    last = end_command ? 3 : 1;

    // ends by itself
    short_script(name, end_command);
    start_script(0, last);
    finish = 0;
    while (!script_done && finish < 20000) begin
      @(posedge clk);
      finish++;
    end
    if (!script_done) begin
      fail($sformatf("%s: script did not end", name));
      return;
    end
    count_ends(64, pulses, falls, rises, first_pulse);
    if (pulses != 0 || rises != 0 || script_running) begin
      fail($sformatf("%s: script ending by itself gave %0d script_done pulses, expected 1", name, pulses + 1));
    end
    check_counts({name, " run"}, 0);

    // stopped in the finishing cycle
    short_script(name, end_command);
    start_script(0, last);
    wait_cycles(finish - 2);
    if (script_done || !script_running) begin
      fail($sformatf("%s: script ended before its finishing cycle", name));
    end
    script_stop <= 1'b1;
    @(posedge clk);
    script_stop <= 1'b0;
    count_ends(64, pulses, falls, rises, first_pulse);
    if (first_pulse != 1) begin
      fail($sformatf("%s: stop missed the finishing cycle, first script_done %0d cycles after it", name, first_pulse));
    end
    if (pulses != 1) begin
      fail($sformatf("stop in the finishing cycle, %s: %0d script_done pulses, expected 1", name, pulses));
    end
    if (falls != 1 || rises != 0 || script_running) begin
      fail($sformatf("stop in the finishing cycle, %s: script_running fell %0d times and rose %0d times", name, falls, rises));
    end
    check_counts({name, " stop"}, 0);

    // idle again, and a new start is taken
    short_script(name, end_command);
    start_script(0, last);
    finish = 0;
    while (!script_done && finish < 20000) begin
      @(posedge clk);
      finish++;
    end
    count_ends(64, pulses, falls, rises, first_pulse);
    if (finish == 20000 || pulses != 0 || rises != 0 || script_running) begin
      fail($sformatf("%s: no clean restart after the stop (%0d further script_done pulses)", name, pulses));
    end
    check_counts({name, " again"}, 0);
  endtask

  initial begin
    logic [255:0] read_data;
    int lengths [62];
    longint spacing;
    int count;
    int length;
    int gap;
    int pause_length;
    for (int l = 3; l <= 64; l++) lengths[l - 3] = l;

    cycle = 0;
    errors = 0;
    checks = 0;
    drain_mode = DRAIN_ALWAYS;
    drain_timer = 0;
    last_write_cycle = 0;
    line_enable = 1'b1;
    rst = 1'b1;
    fifo_rst = 1'b0;
    script_start = 1'b0;
    script_stop = 1'b0;
    script_loop = 1'b0;
    script_first = 8'd0;
    script_last = 8'd0;
    mem_request = 1'b0;
    mem_write = 1'b0;
    mem_space = 1'b0;
    mem_address = 8'd0;
    mem_write_data = '0;
    clear_script("reset");
    wait_cycles(5);
    rst <= 1'b0;
    wait_cycles(2);

    // rate with every source saturated
    for (int index = 0; index < 62; index++) begin
      saturated($sformatf("length %0d", lengths[index]), lengths[index], lengths[index], lengths[index], lengths[index]);
    end
    saturated("mix 3/9/17/64", 3, 9, 17, 64);
    saturated("mix 5/7/33/63", 5, 7, 33, 63);
    saturated("mix 4/3/8/16", 4, 3, 8, 16);

    // host read-back
    host_access(1'b0, 1'b0, 8 * 2 + 1, '0, read_data);
    if (read_data[31:0] != template_dword(2, 8)) begin
      fail("template read-back");
    end
    host_access(1'b0, 1'b1, 1, '0, read_data);
    if (read_data != {192'd0, burst_command(1, 1, 3, (MEASURED_FLITS + 64) * 59 / 31 + 1, 0)}) begin
      fail("command read-back");
    end

    // several bursts a source, lengths changing, clamped lengths, a zero count, barrier and end
    clear_script("bursts");
    add_burst(0, 0, 0, 3, 40, 0);
    add_burst(1, 1, 1, 64, 12, 0);
    add_burst(2, 0, 2, 70, 9, 0);
    add_burst(3, 2, 3, 1, 30, 0);
    add_burst(4, 3, 4, 17, 25, 0);
    add_burst(5, 1, 5, 9, 33, 0);
    add_burst(6, 2, 6, 41, 7, 0);
    write_command(7, burst_command(3, 7, 5, 0, 0));
    write_command(8, plain_command(1));
    add_burst(9, 3, 8, 8, 50, 3);
    add_burst(10, 0, 9, 23, 10, 0);
    write_command(11, plain_command(2));
    write_command(12, burst_command(1, 10, 4, 100, 0));
    run_script(0, 12, 20000);
    check_counts("bursts", 0);

    // wrap of the command address from 255 to 0
    clear_script("wrap");
    add_burst(254, 0, 11, 6, 30, 0);
    add_burst(255, 1, 12, 10, 30, 0);
    add_burst(0, 2, 13, 3, 30, 0);
    run_script(254, 0, 20000);
    check_counts("wrap", 0);

    // FIFO drained at the line rate and at random
    for (int mode = 1; mode < 3; mode++) begin
      clear_script((mode == 1) ? "line drain" : "random drain");
      drain_mode = drain_t'(mode);
      add_burst(0, 0, 14, 3, 300, 0);
      add_burst(1, 1, 15, 13, 120, 0);
      add_burst(2, 2, 16, 64, 40, 0);
      add_burst(3, 3, 17, 5, 200, 0);
      run_script(0, 3, 100000);
      check_counts((mode == 1) ? "line drain" : "random drain", 0);
      drain_mode = DRAIN_ALWAYS;
    end

    // pacing: a lone source with a gap starts its TLPs exactly that far apart
    for (int trial = 0; trial < 3; trial++) begin
      clear_script($sformatf("gap %0d", 5 + 7 * trial));
      add_burst(0, 2, 18, 3, 20, 5 + 7 * trial);
      run_script(0, 0, 20000);
      check_counts("gap", 0);
      for (int tlp = 1; tlp < header_cycle[2].size(); tlp++) begin
        spacing = header_cycle[2][tlp] - header_cycle[2][tlp - 1];
        if (spacing != 5 + 7 * trial) begin
          fail($sformatf("gap %0d: TLPs %0d cycles apart", 5 + 7 * trial, spacing));
        end
      end
    end

    // stop: the TLPs begun are finished and the counts agree
    clear_script("stop");
    drain_mode = DRAIN_LINE;
    add_burst(0, 0, 19, 21, 5000, 0);
    add_burst(1, 1, 20, 3, 5000, 0);
    script_first <= 8'd0;
    script_last <= 8'd1;
    @(posedge clk);
    script_start <= 1'b1;
    @(posedge clk);
    script_start <= 1'b0;
    wait_cycles(700);
    script_stop <= 1'b1;
    @(posedge clk);
    script_stop <= 1'b0;
    while (!script_done) @(posedge clk);
    wait_cycles(4);
    check_counts("stop", -1);
    drain_mode = DRAIN_ALWAYS;

    // stop in the finishing cycle, after the last burst and on an end command
    stop_at_finish("last burst", 1'b0);
    stop_at_finish("end command", 1'b1);

    // loop until the loop bit is cleared
    clear_script("loop");
    strict_order = 1'b0;
    add_burst(0, 0, 21, 11, 7, 0);
    add_burst(1, 3, 22, 4, 9, 0);
    script_loop <= 1'b1;
    script_first <= 8'd0;
    script_last <= 8'd1;
    @(posedge clk);
    script_start <= 1'b1;
    @(posedge clk);
    script_start <= 1'b0;
    wait_cycles(400);
    script_loop <= 1'b0;
    while (!script_done) @(posedge clk);
    wait_cycles(4);
    check_counts("loop", -1);
    if (parsed[0] % 7 != 0 || parsed[3] % 9 != 0 || parsed[0] / 7 != parsed[3] / 9 || parsed[0] < 14) begin
      fail($sformatf("loop: %0d and %0d TLPs", parsed[0], parsed[3]));
    end

    // FIFO resets in the middle of flits: partial flits and the TLPs begun in them are dropped
    for (int trial = 0; trial < 6; trial++) begin
      clear_script($sformatf("reset %0d", trial));
      strict_order = 1'b0;
      drain_mode = (trial % 2 == 0) ? DRAIN_LINE : DRAIN_RANDOM;
      add_burst(0, 0, 23, 3 + 13 * trial, 200, 0);
      add_burst(1, 1, 24, 64 - 9 * trial, 60, 0);
      add_burst(2, 2, 25, 7, 150, trial);
      add_burst(3, 3, 26, 30, 60, 0);
      script_first <= 8'd0;
      script_last <= 8'd3;
      @(posedge clk);
      script_start <= 1'b1;
      @(posedge clk);
      script_start <= 1'b0;
      for (int hit = 0; hit < 3; hit++) begin
        wait_cycles(150 + 37 * trial + 11 * hit);
        fifo_rst <= 1'b1;
        wait_cycles(1 + hit * 4);
        fifo_rst <= 1'b0;
      end
      while (!script_done) @(posedge clk);
      wait_cycles(4);
      check_counts($sformatf("reset %0d", trial), int'(drop_count));
      if (drop_count == 0) begin
        fail("reset dropped nothing");
      end
      drain_mode = DRAIN_ALWAYS;
    end

    // last TLP of a burst picked while the packer waits for room, next burst longer
    void'($urandom(SEED));
    for (int trial = 0; trial < 16; trial++) begin
      count = 67 + 8 * (trial % 4);
      length = 3 + trial / 4;
      pause_length = $urandom_range(100, 1500);
      clear_script($sformatf("next burst after the last pick, count %0d length %0d pause %0d", count, length, pause_length));
      add_burst(0, 3, 6, length, count, 0);
      add_burst(1, 3, 7, 16, 3, 0);
      run_paused(1, 0, pause_length);
    end

    // short paced burst of source 0, then a long one, with source 1 filling the flits
    // the pause start is stepped one cycle at a time, because a pick meets a wait for room only
    // in a window of a few cycles
    for (int pause_start = 0; pause_start <= 200; pause_start++) begin
      pause_length = $urandom_range(10, 400);
      clear_script($sformatf("wait at a short burst's end, pause %0d at %0d", pause_length, pause_start));
      add_burst(0, 0, 0, 3, 8, 19);
      add_burst(1, 1, 2, 23, 40, 0);
      add_burst(2, 0, 1, 23, 8, 13);
      run_paused(2, pause_start, pause_length);
    end

    // long TLPs, the last one picked as the FIFO fills
    for (length = 40; length <= 64; length++) begin
      for (int extra = 1; extra <= 3; extra++) begin
        count = 8 * 59 / length + extra;
        clear_script($sformatf("template lines of a held TLP, length %0d count %0d", length, count));
        add_burst(0, 1, 2, length, count, 0);
        add_burst(1, 1, 3, 57, 1, 0);
        run_paused(1, 0, 1500);
      end
    end

    // four paced sources, source 0 ending a short burst next to source 2
    for (int pause_start = 0; pause_start <= 300; pause_start++) begin
      pause_length = $urandom_range(10, 600);
      clear_script($sformatf("four sources with waits, pause %0d at %0d", pause_length, pause_start));
      add_burst(0, 0, 0, 3, 12, 11);
      add_burst(1, 2, 4, 25, 48, 2);
      add_burst(2, 0, 1, 55, 7, 4);
      add_burst(3, 3, 7, 52, 26, 9);
      run_paused(3, pause_start, pause_length);
    end

    // pacing across the flit that waits for room
    for (gap = 2; gap <= 14; gap++) begin
      clear_script($sformatf("gap across a wait, gap %0d", gap));
      add_burst(0, 3, 6, 3, 60, gap);
      run_paused(0, 0, 2000);
    end

    // a core reset in the middle of a script
    clear_script("core reset");
    add_burst(0, 0, 27, 9, 1000, 0);
    script_first <= 8'd0;
    script_last <= 8'd0;
    @(posedge clk);
    script_start <= 1'b1;
    @(posedge clk);
    script_start <= 1'b0;
    wait_cycles(100);
    rst <= 1'b1;
    wait_cycles(2);
    rst <= 1'b0;
    wait_cycles(20);
    if (script_running || fifo_write || tlp_counts != 128'd0 || flit_count != 32'd0) begin
      fail("core reset");
    end

    $display("%0d dwords checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "time-out");
    $finish;
  end

endmodule
