// Tracklet processor testbench
`timescale 1ns/1ps

module tkl_tb;

  localparam int PADS = 48;
  localparam int SAMPLE_BITS = 10 * PADS;
  localparam int SAMPLE_DIGITS = SAMPLE_BITS / 4;
  localparam int LATENCY = 36;
  localparam int LATENCY_LIMIT = 40;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 262144;

  localparam real POWER_ON_NS = 300.0;
  localparam real JUDGE_NS = 150.0;
  localparam real DRIVE_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam int APB_TIMEOUT_PCLK = 1000;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int FIRST_RECORD_CYCLE = 20;

  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_L1A = 8'h02;
  localparam logic [7:0] OP_TRK_READY = 8'h03;
  localparam logic [7:0] OP_RAW_READY = 8'h04;
  localparam logic [7:0] OP_APB_WRITE = 8'h05;
  localparam logic [7:0] OP_APB_READ = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_APB_RESET = 8'h08;
  localparam logic [7:0] OP_END = 8'h09;

  localparam logic [1:0] REQUIRED = 2'd0;
  localparam logic [1:0] OPTIONAL = 2'd1;
  localparam logic [1:0] SEGMENT_END = 2'd2;

  localparam int TRK = 0;
  localparam int RAW = 1;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [SAMPLE_BITS-1:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  logic adc_start = 1'b0;
  logic [31:0] trk_data;
  logic trk_valid;
  logic trk_ready = 1'b1;
  logic [63:0] raw_data;
  logic raw_valid;
  logic raw_ready = 1'b1;
  logic l1a = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tkl_top dut (
    .adc_data(adc_data),
    .adc_strobe(adc_strobe),
    .adc_start(adc_start),
    .clk(clk),
    .rst_n(rst_n),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .raw_data(raw_data),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .l1a(l1a),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test = "";
  string folder = "";
  int seed = 1;
  int scan_mode_value = 0;
  real period_ns = 7.5;
  real pclk_phase_ns = 0.0;
  real core_reset_ns = POWER_ON_NS;
  real apb_reset_ns = POWER_ON_NS;

  // Case files
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [SAMPLE_BITS-1:0] samples [SAMPLE_DEPTH];
  logic [35:0] trk_expected [EXPECTED_DEPTH];
  logic [67:0] raw_expected [EXPECTED_DEPTH];
  int stimulus_count = 0;
  int sample_count = 0;
  int expected_count [2] = '{0, 0};
  int end_cycle = 0;
  int core_reset_records = 0;
  int first_start_cycle = -1;
  int last_mark_cycle = -1;
  int apb_list [$];

  // Run state
  bit finished = 1'b0;
  bit running = 1'b0;
  int cycle = -1;
  int next_record = 0;
  realtime core_release_at = 0.0;
  realtime apb_release_at = 0.0;

  // Stream state
  int position [2] = '{0, 0};
  int words_seen [2] = '{0, 0};
  int optional_cut [2] = '{0, 0};
  bit held [2] = '{1'b0, 1'b0};
  logic [63:0] held_word [2] = '{64'd0, 64'd0};

  // Frame and latency state
  int frame_owner_cycle [$];
  bit frame_owner_measured [$];
  bit frame_open = 1'b0;
  int frames = 0;
  int raw_records = 0;
  int raw_words_left = 0;
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int last_strobe_cycle = -1;
  int interval_count = 0;
  int interval_max = 0;

  // APB state
  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;
  apb_phase_t apb_phase = APB_IDLE;
  int apb_next = 0;
  int apb_record = 0;
  int apb_wait = 0;
  int apb_done = 0;
  bit apb_ended = 1'b0;

  function automatic string stream_name(int stream);
    if (stream == TRK) return "trk";
    return "raw";
  endfunction

  function automatic logic [1:0] kind_of(int stream, int index);
    return stream == TRK ? trk_expected[index][35:34] : raw_expected[index][67:66];
  endfunction

  function automatic logic [63:0] word_of(int stream, int index);
    return stream == TRK ? {32'd0, trk_expected[index][31:0]} : raw_expected[index][63:0];
  endfunction

  function automatic string hex_of(int stream, logic [63:0] word);
    if (stream == TRK) return $sformatf("%08h", word[31:0]);
    return $sformatf("%016h", word);
  endfunction

  function automatic int record_cycle(int index);
    return int'(stimulus[index][127:96]);
  endfunction

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // Check one case file line by line, then count its entries
  task automatic scan_file(input string path, input int digits, input int depth, output int entries);
    int fd;
    int line_number;
    int first;
    int last;
    string line;
    byte character;

    entries = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      first = 0;
      last = line.len() - 1;
      while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t"
                               || line.getc(first) == "\r" || line.getc(first) == "\n"))
        first++;
      while (last >= first && (line.getc(last) == " " || line.getc(last) == "\t"
                               || line.getc(last) == "\r" || line.getc(last) == "\n"))
        last--;
      if (first > last) continue;
      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/") continue;
      if (last - first + 1 != digits) begin
        fail($sformatf("%s line %0d holds %0d characters, %0d hex digits expected",
                       path, line_number, last - first + 1, digits));
        $fclose(fd);
        return;
      end
      for (int i = first; i <= last; i++) begin
        character = line.getc(i);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
              || (character >= "A" && character <= "F"))) begin
          fail($sformatf("%s line %0d is not hexadecimal", path, line_number));
          $fclose(fd);
          return;
        end
      end
      entries++;
    end
    $fclose(fd);
    if (entries > depth)
      fail($sformatf("%s holds %0d entries, the bench takes %0d", path, entries, depth));
  endtask

  // Check the stimulus records and collect the APB transfers
  task automatic check_records();
    int previous_cycle;
    int previous_sample_cycle;
    int end_index;
    int segment_ends;
    logic [7:0] opcode;
    logic [87:0] payload;

    previous_cycle = FIRST_RECORD_CYCLE;
    previous_sample_cycle = -1;
    end_index = -1;
    for (int i = 0; i < stimulus_count; i++) begin
      opcode = stimulus[i][95:88];
      payload = stimulus[i][87:0];
      if (record_cycle(i) < previous_cycle) begin
        fail($sformatf("record %0d acts in cycle %0d, before cycle %0d", i, record_cycle(i), previous_cycle));
        return;
      end
      if (end_index >= 0) begin
        fail($sformatf("record %0d follows the END record", i));
        return;
      end
      previous_cycle = record_cycle(i);
      case (opcode)
        OP_SAMPLE: begin
          if (payload[31:0] >= 32'(sample_count)) begin
            fail($sformatf("record %0d points at sample line %0d of %0d", i, payload[31:0], sample_count));
            return;
          end
          if (record_cycle(i) == previous_sample_cycle) begin
            fail($sformatf("records %0d and %0d strobe in the same cycle %0d", i - 1, i, record_cycle(i)));
            return;
          end
          previous_sample_cycle = record_cycle(i);
          if (payload[32] && first_start_cycle < 0) first_start_cycle = record_cycle(i);
          if (payload[33]) last_mark_cycle = record_cycle(i);
        end
        OP_L1A, OP_TRK_READY, OP_RAW_READY: ;
        OP_APB_WRITE, OP_APB_READ: apb_list.push_back(i);
        OP_CORE_RESET, OP_APB_RESET: begin
          if (payload[15:0] == 16'd0) begin
            fail($sformatf("record %0d asks for a reset of 0 ns", i));
            return;
          end
          if (opcode == OP_CORE_RESET) core_reset_records++;
        end
        OP_END: end_index = i;
        default: begin
          fail($sformatf("record %0d has the unknown opcode %02h", i, opcode));
          return;
        end
      endcase
    end
    if (end_index < 0) begin
      fail("the stimulus has no END record");
      return;
    end
    end_cycle = record_cycle(end_index);
    if (end_index > 0 && record_cycle(end_index - 1) == end_cycle) begin
      fail($sformatf("record %0d acts in the END cycle %0d", end_index - 1, end_cycle));
      return;
    end

    for (int stream = TRK; stream <= RAW; stream++) begin
      segment_ends = 0;
      for (int i = 0; i < expected_count[stream]; i++) begin
        if (kind_of(stream, i) == 2'd3) begin
          fail($sformatf("%s_expected entry %0d has the unused kind 3", stream_name(stream), i));
          return;
        end
        if (kind_of(stream, i) == SEGMENT_END) segment_ends++;
      end
      if (segment_ends != core_reset_records) begin
        fail($sformatf("%s_expected has %0d segment ends for %0d core resets", stream_name(stream),
                       segment_ends, core_reset_records));
        return;
      end
    end
  endtask

  task automatic load_case();
    string path;

    path = {folder, "/stimulus.hex"};
    scan_file(path, 32, STIMULUS_DEPTH, stimulus_count);
    if (finished) return;
    if (stimulus_count > 0) $readmemh(path, stimulus);

    path = {folder, "/samples.hex"};
    scan_file(path, SAMPLE_DIGITS, SAMPLE_DEPTH, sample_count);
    if (finished) return;
    if (sample_count > 0) $readmemh(path, samples);

    path = {folder, "/trk_expected.hex"};
    scan_file(path, 9, EXPECTED_DEPTH, expected_count[TRK]);
    if (finished) return;
    if (expected_count[TRK] > 0) $readmemh(path, trk_expected);

    path = {folder, "/raw_expected.hex"};
    scan_file(path, 17, EXPECTED_DEPTH, expected_count[RAW]);
    if (finished) return;
    if (expected_count[RAW] > 0) $readmemh(path, raw_expected);

    check_records();
  endtask

  // Compare one transferred word with the next expected entry
  task automatic match_word(int stream, logic [63:0] word);
    int index;

    index = position[stream];
    if (index >= expected_count[stream]) begin
      fail($sformatf("%s word %s in cycle %0d comes after all %0d expected entries", stream_name(stream),
                     hex_of(stream, word), cycle, expected_count[stream]));
      return;
    end
    if (kind_of(stream, index) == SEGMENT_END) begin
      fail($sformatf("%s word %s in cycle %0d comes where entry %0d waits for a core reset", stream_name(stream),
                     hex_of(stream, word), cycle, index));
      return;
    end
    if (word != word_of(stream, index)) begin
      fail($sformatf("%s entry %0d (kind %0d) in cycle %0d: expected %s, seen %s", stream_name(stream), index,
                     kind_of(stream, index), cycle, hex_of(stream, word_of(stream, index)), hex_of(stream, word)));
      return;
    end
    position[stream]++;
    words_seen[stream]++;
  endtask

  // Skip the optional words that a core reset cut, up to the segment end
  task automatic cut_stream(int stream);
    int skipped;

    skipped = 0;
    while (position[stream] < expected_count[stream] && kind_of(stream, position[stream]) == OPTIONAL) begin
      position[stream]++;
      skipped++;
    end
    if (position[stream] >= expected_count[stream]) begin
      fail($sformatf("core reset in cycle %0d finds no segment end left in the %s list", cycle, stream_name(stream)));
      return;
    end
    if (kind_of(stream, position[stream]) == REQUIRED) begin
      fail($sformatf("core reset in cycle %0d comes before required %s entry %0d (%s)", cycle, stream_name(stream),
                     position[stream], hex_of(stream, word_of(stream, position[stream]))));
      return;
    end
    position[stream]++;
    optional_cut[stream] += skipped;
    held[stream] = 1'b0;
    if (skipped > 0)
      $display("cycle %0d: core reset cut %0d optional %s words", cycle, skipped, stream_name(stream));
  endtask

  // Hold, transfer and compare on one stream
  task automatic check_stream(int stream, logic valid, logic ready, logic [63:0] word);
    if (held[stream]) begin
      if (!valid) begin
        fail($sformatf("%s_valid fell in cycle %0d before word %s was taken", stream_name(stream), cycle,
                       hex_of(stream, held_word[stream])));
        return;
      end
      if (word != held_word[stream]) begin
        fail($sformatf("%s_data changed from %s to %s in cycle %0d while waiting for ready", stream_name(stream),
                       hex_of(stream, held_word[stream]), hex_of(stream, word), cycle));
        return;
      end
    end
    if (valid && ready) match_word(stream, word);
    held[stream] = valid && !ready;
    held_word[stream] = word;
  endtask

  // Take the first valid cycle of a frame as the end of its event's latency
  task automatic start_frame();
    int bin29_cycle;
    bit measured;
    int latency;

    if (frame_owner_cycle.size() == 0) begin
      fail($sformatf("a frame starts in cycle %0d with no accepted bin-29 strobe left to own it", cycle));
      return;
    end
    bin29_cycle = frame_owner_cycle.pop_front();
    measured = frame_owner_measured.pop_front();
    if (!measured) return;
    latency = cycle - bin29_cycle;
    if (latency > LATENCY_LIMIT || latency != LATENCY) begin
      fail($sformatf("event with bin 29 in cycle %0d has a latency of %0d cycles, %0d expected (limit %0d)",
                     bin29_cycle, latency, LATENCY, LATENCY_LIMIT));
      return;
    end
    if (latency_count == 0 || latency < latency_min) latency_min = latency;
    if (latency_count == 0 || latency > latency_max) latency_max = latency;
    latency_count++;
  endtask

  task automatic follow_streams();
    string flags;

    if (trk_valid && !frame_open) begin
      frame_open = 1'b1;
      start_frame();
      if (finished) return;
    end
    if (trk_valid && trk_ready && trk_data[31]) begin
      frame_open = 1'b0;
      frames++;
      flags = "";
      if (trk_data[18]) flags = {flags, ", tracklets lost"};
      if (trk_data[17]) flags = {flags, ", raw lost"};
      if (trk_data[16]) flags = {flags, ", west error"};
      $display("cycle %0d: frame of event %0d, found %0d%s", cycle, trk_data[30:23], trk_data[22:19], flags);
    end
    if (raw_valid && raw_ready) begin
      if (raw_words_left == 0) begin
        raw_records++;
        raw_words_left = raw_data[55] ? 0 : 4 * int'(raw_data[47:40]);
      end else begin
        raw_words_left--;
      end
    end
  endtask

  task automatic measure_interval();
    if (!adc_strobe || first_start_cycle < 0) return;
    if (cycle < first_start_cycle || cycle > last_mark_cycle) return;
    if (last_strobe_cycle >= first_start_cycle) begin
      if (interval_count == 0 || cycle - last_strobe_cycle > interval_max)
        interval_max = cycle - last_strobe_cycle;
      interval_count++;
    end
    last_strobe_cycle = cycle;
  endtask

  // Sample the core ports in the middle of each cycle
  always @(negedge clk) begin
    if (running && !finished && $realtime >= JUDGE_NS) begin
      if (!presetn && apb_pready) fail($sformatf("apb_pready high in cycle %0d while presetn is low", cycle));
      if (!rst_n) begin
        if (trk_valid) fail($sformatf("trk_valid high in cycle %0d while rst_n is low", cycle));
        if (raw_valid) fail($sformatf("raw_valid high in cycle %0d while rst_n is low", cycle));
        held[TRK] = 1'b0;
        held[RAW] = 1'b0;
      end else if (cycle >= 0) begin
        check_stream(TRK, trk_valid, trk_ready, {32'd0, trk_data});
        if (!finished) check_stream(RAW, raw_valid, raw_ready, raw_data);
        if (!finished) follow_streams();
        measure_interval();
      end
    end
  end

  // Check the outcome of a finished APB transfer
  task automatic finish_transfer();
    logic [7:0] opcode;
    logic [87:0] payload;
    string what;

    opcode = stimulus[apb_record][95:88];
    payload = stimulus[apb_record][87:0];
    if (opcode == OP_APB_READ) what = "read";
    else what = "write";
    what = $sformatf("APB %s of 0x%03h (record %0d, cycle %0d)", what, payload[43:32], apb_record,
                     record_cycle(apb_record));
    if (payload[45] && apb_pslverr != payload[44]) begin
      fail($sformatf("%s ended with apb_pslverr %0d, %0d expected", what, apb_pslverr, payload[44]));
      return;
    end
    if (opcode == OP_APB_READ && payload[46]
        && !(apb_prdata == payload[31:0] || (payload[47] && apb_prdata == payload[79:48]))) begin
      if (payload[47])
        fail($sformatf("%s read %08h, %08h or %08h expected", what, apb_prdata, payload[31:0], payload[79:48]));
      else
        fail($sformatf("%s read %08h, %08h expected", what, apb_prdata, payload[31:0]));
    end
  endtask

  // Sample the APB ports in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (running && !finished && $realtime >= JUDGE_NS) begin
      if (!presetn && apb_pready) begin
        fail($sformatf("apb_pready high while presetn is low (cycle %0d)", cycle));
      end else if (apb_phase == APB_ACCESS && !apb_ended) begin
        if (apb_pready) begin
          apb_ended = 1'b1;
          finish_transfer();
        end else if (presetn && $realtime >= apb_release_at) begin
          apb_wait++;
          if (apb_wait > APB_TIMEOUT_PCLK)
            fail($sformatf("APB transfer of record %0d had no apb_pready for %0d pclk cycles",
                           apb_record, APB_TIMEOUT_PCLK));
        end
      end
    end
  end

  // Run the APB transfers in record order
  task automatic drive_apb();
    logic [87:0] payload;

    forever begin
      @(posedge pclk);
      #(DRIVE_NS);
      if (finished) return;
      if (apb_phase == APB_ACCESS && apb_ended) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_ended = 1'b0;
        apb_phase = APB_IDLE;
        apb_done++;
      end
      if (apb_phase == APB_SETUP) begin
        apb_penable = 1'b1;
        apb_phase = APB_ACCESS;
      end else if (apb_phase == APB_IDLE && apb_next < apb_list.size()
                   && cycle >= record_cycle(apb_list[apb_next])) begin
        apb_record = apb_list[apb_next];
        apb_next++;
        payload = stimulus[apb_record][87:0];
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = stimulus[apb_record][95:88] == OP_APB_WRITE;
        apb_paddr = payload[43:32];
        apb_pwdata = apb_pwrite ? payload[31:0] : 32'd0;
        apb_wait = 0;
        apb_phase = APB_SETUP;
      end
    end
  endtask

  // Release a reset once its longest request has passed
  task automatic release_core(int length_ns);
    realtime release_at;

    release_at = $realtime + length_ns;
    if (release_at > core_release_at) core_release_at = release_at;
    fork
      begin
        #(length_ns);
        if ($realtime >= core_release_at) rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic release_apb(int length_ns);
    realtime release_at;

    release_at = $realtime + length_ns;
    if (release_at > apb_release_at) apb_release_at = release_at;
    fork
      begin
        #(length_ns);
        if ($realtime >= apb_release_at) presetn = 1'b1;
      end
    join_none
  endtask

  task automatic apply_record(int index);
    logic [7:0] opcode;
    logic [87:0] payload;

    opcode = stimulus[index][95:88];
    payload = stimulus[index][87:0];
    case (opcode)
      OP_SAMPLE: begin
        adc_data = samples[payload[31:0]];
        adc_strobe = 1'b1;
        adc_start = payload[32];
        if (payload[33] && payload[35]) begin
          frame_owner_cycle.push_back(cycle);
          frame_owner_measured.push_back(payload[34]);
        end
      end
      OP_L1A: l1a = 1'b1;
      OP_TRK_READY: trk_ready = payload[0];
      OP_RAW_READY: raw_ready = payload[0];
      OP_CORE_RESET: begin
        $display("cycle %0d: core reset for %0d ns", cycle, payload[15:0]);
        rst_n = 1'b0;
        release_core(int'(payload[15:0]));
        cut_stream(TRK);
        if (!finished) cut_stream(RAW);
        frame_owner_cycle.delete();
        frame_owner_measured.delete();
        frame_open = 1'b0;
        raw_words_left = 0;
      end
      OP_APB_RESET: begin
        $display("cycle %0d: APB reset for %0d ns", cycle, payload[15:0]);
        presetn = 1'b0;
        release_apb(int'(payload[15:0]));
      end
      default: ;
    endcase
  endtask

  // Close the run at the END record
  task automatic close_run();
    int skipped;
    string reason;

    for (int stream = TRK; stream <= RAW; stream++) begin
      skipped = 0;
      while (position[stream] < expected_count[stream] && kind_of(stream, position[stream]) == OPTIONAL) begin
        position[stream]++;
        skipped++;
      end
      if (skipped > 0)
        $display("cycle %0d: %0d optional %s words at the end of the list did not come", cycle, skipped,
                 stream_name(stream));
      if (position[stream] < expected_count[stream]) begin
        if (kind_of(stream, position[stream]) == REQUIRED)
          reason = $sformatf("%s entry %0d (%s) had not come by the END cycle %0d, %0d of %0d entries seen",
                             stream_name(stream), position[stream],
                             hex_of(stream, word_of(stream, position[stream])), cycle, words_seen[stream],
                             expected_count[stream]);
        else
          reason = $sformatf("%s entry %0d waits for a core reset that never came", stream_name(stream),
                             position[stream]);
        fail(reason);
        return;
      end
    end

    if (apb_done < apb_list.size()) begin
      fail($sformatf("%0d of %0d APB transfers had not finished by the END cycle %0d", apb_list.size() - apb_done,
                     apb_list.size(), cycle));
      return;
    end
    if (frame_owner_cycle.size() > 0) begin
      fail($sformatf("%0d accepted events sent no frame, the first with bin 29 in cycle %0d",
                     frame_owner_cycle.size(), frame_owner_cycle[0]));
      return;
    end
    if (latency_count > 0 && latency_max != latency_min) begin
      fail($sformatf("latency spread of %0d cycles", latency_max - latency_min));
      return;
    end

    $display("cycle %0d: trk %0d words (%0d optional cut), raw %0d words (%0d optional cut), %0d frames, %0d records",
             cycle, words_seen[TRK], optional_cut[TRK], words_seen[RAW], optional_cut[RAW], frames, raw_records);
    $display("cycle %0d: %0d APB transfers, %0d latencies measured", cycle, apb_done, latency_count);
    if (test == "workload") begin
      if (latency_count == 0) begin
        fail("the workload run measured no latency");
        return;
      end
      if (interval_count == 0) begin
        fail("the workload run measured no sample interval");
        return;
      end
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      $display("FIGURE sample_interval_cycles %0d", interval_max);
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run();
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=<run> given");
      return;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("apb_reset_ns=%f", apb_reset_ns));
    if (core_reset_ns > POWER_ON_NS || apb_reset_ns > POWER_ON_NS) begin
      fail($sformatf("a power-on reset longer than the %0.1f ns before cycle 0", POWER_ON_NS));
      return;
    end

    // Hold scan test from time 0 if asked, so that every reset comes straight from its port
    if ($value$plusargs("scan_mode=%d", scan_mode_value)) scan_mode = scan_mode_value != 0;
    if (period_ns <= 4.0 * DRIVE_NS) begin
      fail($sformatf("clock period of %0.3f ns is too short for the bench", period_ns));
      return;
    end

    // Keep pclk edges 0.625 ns off the 2.5 ns grid that clk edges fall on at 7.5 ns
    pclk_phase_ns = 0.625 + 2.5 * (((seed % 16) + 16) % 16);
    folder = {"tests/cases/", test};
    $display("tkl_tb: run %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns, scan_mode %0d", test, seed, period_ns,
             pclk_phase_ns, scan_mode);
    $display("tkl_tb: power-on reset of %0.1f ns on rst_n and %0.1f ns on presetn", core_reset_ns, apb_reset_ns);

    load_case();
    if (finished) return;
    $display("tkl_tb: %0d records to cycle %0d, %0d sample lines, %0d trk and %0d raw entries, %0d APB transfers",
             stimulus_count, end_cycle, sample_count, expected_count[TRK], expected_count[RAW], apb_list.size());

    // Start the clocks and the watchdog
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
      begin
        #(POWER_ON_NS + (end_cycle + WATCHDOG_CYCLES) * period_ns);
        fail($sformatf("watchdog: cycle %0d reached no END by %0.1f ns", cycle, $realtime));
      end
      drive_apb();
    join_none
    running = 1'b1;

    // Hold both resets from time 0, each for its own length
    fork
      begin
        #(core_reset_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_reset_ns);
        presetn = 1'b1;
      end
    join_none
    #(POWER_ON_NS);

    forever begin
      @(posedge clk);
      if (finished) return;
      cycle++;
      if (cycle == end_cycle) begin
        close_run();
        return;
      end
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d: trk %0d/%0d, raw %0d/%0d, %0d frames, %0d raw records, APB %0d/%0d", cycle,
                 position[TRK], expected_count[TRK], position[RAW], expected_count[RAW], frames, raw_records,
                 apb_done, apb_list.size());

      // Drive this cycle's records just after the edge
      #(DRIVE_NS);
      adc_strobe = 1'b0;
      adc_start = 1'b0;
      l1a = 1'b0;
      while (!finished && next_record < stimulus_count && record_cycle(next_record) == cycle) begin
        apply_record(next_record);
        next_record++;
      end
    end
  endtask

  initial run();

endmodule
