// Tile testbench
`timescale 1ns/1ps

module tkl_tile_tb;

  localparam int LANES = 12;
  localparam int LANE_BITS = 10 * (LANES + 2);
  localparam int LANE_DIGITS = LANE_BITS / 4;
  localparam int TILE_LATENCY = 29;
  localparam int READ_DELAY = 2;

  localparam int STIMULUS_DEPTH = 4096;
  localparam int SAMPLE_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 1024;

  localparam real POWER_ON_NS = 150.0;
  localparam real DRIVE_NS = 1.0;
  localparam int WATCHDOG_CYCLES = 500;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int FIRST_RECORD_CYCLE = 20;

  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_END = 8'h09;
  localparam logic [7:0] OP_CFG_WRITE = 8'h0A;
  localparam logic [7:0] OP_TILE_INDEX = 8'h0B;
  localparam logic [7:0] OP_CFG_READ = 8'h0C;
  localparam logic [7:0] OP_TILE_RESET = 8'h0D;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] tile_index = '0;
  logic [LANE_BITS-1:0] smp_data = '0;
  logic smp_strobe = 1'b0;
  logic smp_start = 1'b0;
  logic cfg_write = 1'b0;
  logic cfg_read = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [63:0] tile_trk_data;
  logic [1:0] tile_trk_valid;
  logic tile_done;
  logic [3:0] scan_out;

  tkl_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .smp_data(smp_data),
    .smp_strobe(smp_strobe),
    .smp_start(smp_start),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .tile_trk_data(tile_trk_data),
    .tile_trk_valid(tile_trk_valid),
    .tile_done(tile_done),
    .scan_out(scan_out)
  );

  // Run settings
  string test = "";
  string folder = "";
  int scan_mode_value = 0;
  real period_ns = 7.5;

  // Case files
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [LANE_BITS-1:0] samples [SAMPLE_DEPTH];
  logic [65:0] expected [EXPECTED_DEPTH];
  int stimulus_count = 0;
  int sample_count = 0;
  int expected_count = 0;
  int end_cycle = 0;

  // Run state
  bit finished = 1'b0;
  bit running = 1'b0;
  int cycle = -1;
  int next_record = 0;
  int position = 0;
  int words_seen = 0;
  int bin29_cycle [$];
  int reset_end = -1;
  int reset_count = 0;

  // Read state
  int read_due [$];
  logic [31:0] read_value [$];
  bit read_checked [$];
  bit held_known = 1'b0;
  logic [31:0] held_data = '0;
  int reads_seen = 0;
  int reads_checked = 0;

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

  // Check the stimulus records
  task automatic check_records();
    int previous_cycle;
    int end_index;
    logic [7:0] opcode;
    logic [87:0] payload;

    previous_cycle = 0;
    end_index = -1;
    for (int i = 0; i < stimulus_count; i++) begin
      opcode = stimulus[i][95:88];
      payload = stimulus[i][87:0];
      if (record_cycle(i) < previous_cycle || record_cycle(i) < FIRST_RECORD_CYCLE) begin
        fail($sformatf("record %0d acts in cycle %0d, out of order", i, record_cycle(i)));
        return;
      end
      if (end_index >= 0) begin
        fail($sformatf("record %0d follows the END record", i));
        return;
      end
      previous_cycle = record_cycle(i);
      case (opcode)
        OP_SAMPLE:
          if (payload[31:0] >= 32'(sample_count)) begin
            fail($sformatf("record %0d points at sample line %0d of %0d", i, payload[31:0], sample_count));
            return;
          end
        OP_CFG_WRITE, OP_CFG_READ, OP_TILE_INDEX: ;
        OP_TILE_RESET:
          if (payload[15:0] == 16'd0) begin
            fail($sformatf("record %0d asks for a reset of no cycles", i));
            return;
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
  endtask

  task automatic load_case();
    string path;

    path = {folder, "/stimulus.hex"};
    scan_file(path, 32, STIMULUS_DEPTH, stimulus_count);
    if (finished) return;
    if (stimulus_count > 0) $readmemh(path, stimulus);

    path = {folder, "/samples.hex"};
    scan_file(path, LANE_DIGITS, SAMPLE_DEPTH, sample_count);
    if (finished) return;
    if (sample_count > 0) $readmemh(path, samples);

    path = {folder, "/tile_expected.hex"};
    scan_file(path, 17, EXPECTED_DEPTH, expected_count);
    if (finished) return;
    if (expected_count > 0) $readmemh(path, expected);

    check_records();
  endtask

  // Compare the words of one tile_done with the next expected entry
  // The interface gives no value to a word without its valid bit, so only valid words are compared.
  task automatic check_result();
    int latency;
    logic [1:0] valid;
    logic [63:0] data;

    if (position >= expected_count || bin29_cycle.size() == 0) begin
      fail($sformatf("tile_done in cycle %0d with no event left to own it", cycle));
      return;
    end
    latency = cycle - bin29_cycle.pop_front();
    if (latency != TILE_LATENCY) begin
      fail($sformatf("tile_done of entry %0d in cycle %0d comes %0d cycles after bin 29, %0d expected", position,
                     cycle, latency, TILE_LATENCY));
      return;
    end
    valid = expected[position][65:64];
    data = expected[position][63:0];
    if (tile_trk_valid != valid) begin
      fail($sformatf("entry %0d in cycle %0d: tile_trk_valid %02b, %02b expected", position, cycle, tile_trk_valid,
                     valid));
      return;
    end
    for (int unit = 0; unit < 2; unit++) begin
      if (valid[unit] && tile_trk_data[32*unit +: 32] != data[32*unit +: 32]) begin
        fail($sformatf("entry %0d word %0d in cycle %0d: expected %08h, seen %08h", position, unit, cycle,
                       data[32*unit +: 32], tile_trk_data[32*unit +: 32]));
        return;
      end
      if (valid[unit]) words_seen++;
    end
    $display("cycle %0d: tile_done, valid %02b, %08h %08h", cycle, tile_trk_valid, tile_trk_data[63:32],
             tile_trk_data[31:0]);
    position++;
  endtask

  // Compare read data in its cycle, then hold it to the next read
  // The cycle after a new read may still show the old data, so it is not judged.
  task automatic check_read();
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      if (read_checked[0] && cfg_rdata != read_value[0]) begin
        fail($sformatf("read in cycle %0d: cfg_rdata %08h, %08h expected", cycle - READ_DELAY, cfg_rdata,
                       read_value[0]));
        return;
      end
      if (read_checked[0]) reads_checked++;
      reads_seen++;
      held_known = 1'b1;
      held_data = cfg_rdata;
      void'(read_due.pop_front());
      void'(read_value.pop_front());
      void'(read_checked.pop_front());
    end else if (held_known && !(read_due.size() > 0 && read_due[0] == cycle + 1) && cfg_rdata != held_data) begin
      fail($sformatf("cfg_rdata changed from %08h to %08h in cycle %0d with no read", held_data, cfg_rdata, cycle));
    end
  endtask

  // Sample the outputs in the middle of each cycle
  always @(negedge clk) begin
    if (running && !finished && cycle >= 0) begin
      if (!rst_n) begin
        if (tile_done)
          fail($sformatf("tile_done high in cycle %0d while rst_n is low", cycle));
      end else begin
        if (tile_done) check_result();
        else if (bin29_cycle.size() > 0 && cycle - bin29_cycle[0] >= TILE_LATENCY)
          fail($sformatf("no tile_done in cycle %0d, %0d cycles after the bin-29 strobe in cycle %0d", cycle,
                         cycle - bin29_cycle[0], bin29_cycle[0]));
        if (!finished) check_read();
      end
    end
  end

  task automatic apply_record(int index);
    logic [7:0] opcode;
    logic [87:0] payload;

    opcode = stimulus[index][95:88];
    payload = stimulus[index][87:0];
    case (opcode)
      OP_SAMPLE: begin
        smp_data = samples[payload[31:0]];
        if (!payload[36]) begin
          smp_strobe = 1'b1;
          smp_start = payload[32];
          if (payload[33]) bin29_cycle.push_back(cycle);
        end
      end
      OP_CFG_WRITE: begin
        cfg_write = 1'b1;
        cfg_addr = payload[43:32];
        cfg_wdata = payload[31:0];
      end
      OP_CFG_READ: begin
        cfg_read = 1'b1;
        cfg_addr = payload[43:32];
        read_due.push_back(cycle + READ_DELAY);
        read_value.push_back(payload[31:0]);
        read_checked.push_back(payload[46]);
      end
      OP_TILE_RESET: begin
        // Drop every result and read in flight, since the reset clears the pipeline
        $display("cycle %0d: reset for %0d cycles, %0d results in flight dropped", cycle, payload[15:0],
                 bin29_cycle.size());
        rst_n = 1'b0;
        reset_end = cycle + int'(payload[15:0]);
        reset_count++;
        bin29_cycle.delete();
        read_due.delete();
        read_value.delete();
        read_checked.delete();
        held_known = 1'b0;
      end
      default: ;
    endcase
  endtask

  // Close the run at the END record
  task automatic close_run();
    if (position < expected_count) begin
      fail($sformatf("entry %0d had not come by the END cycle %0d, %0d of %0d entries seen", position, cycle,
                     position, expected_count));
      return;
    end
    $display("cycle %0d: %0d results, %0d valid words, %0d reads (%0d compared), %0d resets", cycle, position,
             words_seen, reads_seen, reads_checked, reset_count);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run();
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=<run> given");
      return;
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    // Hold scan test from time 0 if asked, so that the reset comes straight from its port
    if ($value$plusargs("scan_mode=%d", scan_mode_value)) scan_mode = scan_mode_value != 0;
    if (period_ns <= 4.0 * DRIVE_NS) begin
      fail($sformatf("clock period of %0.3f ns is too short for the bench", period_ns));
      return;
    end
    folder = {"tests/cases/", test};
    $display("tkl_tile_tb: run %s, clk %0.3f ns, scan_mode %0d", test, period_ns, scan_mode);

    load_case();
    if (finished) return;

    // Take the tile index before the reset ends
    for (int i = 0; i < stimulus_count; i++)
      if (stimulus[i][95:88] == OP_TILE_INDEX) tile_index = stimulus[i][1:0];
    $display("tkl_tile_tb: tile %0d, %0d records to cycle %0d, %0d sample lines, %0d results", tile_index,
             stimulus_count, end_cycle, sample_count, expected_count);

    // Start the clock and the watchdog
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(POWER_ON_NS + (end_cycle + WATCHDOG_CYCLES) * period_ns);
        fail($sformatf("watchdog: cycle %0d reached no END by %0.1f ns", cycle, $realtime));
      end
    join_none
    running = 1'b1;

    #(POWER_ON_NS);
    rst_n = 1'b1;

    forever begin
      @(posedge clk);
      if (finished) return;
      cycle++;
      if (cycle == end_cycle) begin
        close_run();
        return;
      end

      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d: %0d of %0d results, %0d reads", cycle, position, expected_count, reads_seen);

      // Drive this cycle's records just after the edge
      #(DRIVE_NS);
      smp_strobe = 1'b0;
      smp_start = 1'b0;
      cfg_write = 1'b0;
      cfg_read = 1'b0;
      if (cycle == reset_end) rst_n = 1'b1;
      while (!finished && next_record < stimulus_count && record_cycle(next_record) == cycle) begin
        apply_record(next_record);
        next_record++;
      end
    end
  endtask

  initial run();

endmodule
