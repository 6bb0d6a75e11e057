// Tullow-MC top-level testbench

module tb_tullow_mc;
  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // Clocks
  real core_period = 1.111;
  real fabric_period = 1.25;
  real fabric_phase = 0.37;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  bit   core_reset_acted = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Ports
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         cmd_ready;
  logic         pred_valid;
  logic [63:0]  pred_data;
  logic         pred_last;
  logic         pred_resp;
  logic         pred_ready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [19:0]  scan_out;

  tullow_mc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cmd_ready(cmd_ready),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .pred_resp(pred_resp),
    .pred_ready(pred_ready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  tb_axi_slave u_slave (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  tb_protocol u_protocol (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cmd_ready(cmd_ready),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .pred_resp(pred_resp),
    .pred_ready(pred_ready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Run settings
  string test_name = "directed";
  int seed = 1;
  int cmd_gap_pct = 10;
  int pred_stall_pct = 10;
  int status_read_pct = 0;
  real limit_us = 100.0;

  // Scoreboard
  tb_model model = new();
  cmd_beat_t cmd_queue [$];
  out_beat_t expected [$];
  out_beat_t file_expected [$];
  bit case_run = 0;
  longint core_cycle = 0;
  longint last_output_cycle = 0;
  longint last_beat_cycle = 0;
  int core_low_edges = 0;
  int beats_out = 0;
  int answers_out = 0;
  int blocks_out = 0;
  int status_seen [16][16];

  // Workload measurement
  int measured_blocks = 0;
  int warmup_blocks = 0;
  longint window_samples = 0;
  longint window_start_cycle = 0;
  realtime window_start_time = 0;
  longint window_start_beats = 0;
  longint window_end_cycle = 0;
  realtime window_end_time = 0;
  longint window_end_beats = 0;
  bit block_is_bi [$];

  // Read error flag accounting at the ports
  // Every error beat taken on R belongs to the oldest block in flight whose window holds its line. A block between
  // two status reads in command order is fetched after the first read samples and is answered before the second one
  // samples, so its error beats must be reported by the second read and by no other. A younger block behind a read
  // can fetch the line again only after the older block has left the merge, and the older one leaves the port within
  // a few cycles of that unless pred_ready is held low for a whole AXI round trip, which no run does.
  class flight_block;
    int window;
    bit lines [bit [33:0]];
  endclass

  typedef struct {
    bit [33:0] line;
    int read;
  } error_event_t;

  flight_block flight [$];
  error_event_t error_events [$];
  int status_reads_taken = 0;
  int status_reads_out = 0;
  int flag_reports = 0;
  int error_beats = 0;

  // Bit 0 of a status word comes from the model only where every error line is fetched once per reference and
  // reference write
  bit read_error_from_model = 1;

  // Generate the clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if (test_name == "fifo_full")
      core_period = 4.0;
    forever begin
      #(core_period / 2.0 * 1ns) core_clk = ~core_clk;
    end
  end

  initial begin
    real period;
    if ($value$plusargs("fabric_period_ns=%f", period))
      fabric_period = period;
    #(fabric_phase * 1ns);
    forever begin
      #(fabric_period / 2.0 * 1ns) fabric_clk = ~fabric_clk;
    end
  end

  // Drive commands and feed the scoreboard
  always @(posedge core_clk) begin
    bit taken;
    core_cycle++;
    if (!core_rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;

    taken = cmd_valid && cmd_ready;
    if (taken) begin
      model.push(cmd_data, cmd_last, expected);
      void'(cmd_queue.pop_front());
      if (cmd_last)
        note_packet();
    end

    // Take the error beats of the AXI port into the accounting
    while (u_slave.error_beat_lines.size() > 0)
      note_error_beat(u_slave.error_beat_lines.pop_front());

    // Lose every packet in flight once the core reset has closed the ports
    // Outputs before the first reset has acted come from the power-up state
    // and are not judged.
    if (core_low_edges == 4) begin
      core_reset_acted = 1'b1;
      model.reset();
      flight.delete();
      error_events.delete();
      status_reads_taken = 0;
      status_reads_out = 0;
      expected.delete();
      file_expected.delete();
      cmd_queue.delete();
      cmd_queue.push_back('{last: 1'b1, data: {4'(OP_STATUS), 60'd0}});
      u_slave.clear_fetched();
      cmd_valid <= 1'b0;
    end else if (cmd_valid && !taken) begin
      cmd_valid <= 1'b1;
    end else if (cmd_queue.size() > 0 && (!core_rst_n || int'($urandom_range(99)) >= cmd_gap_pct)) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0].data;
      cmd_last <= cmd_queue[0].last;
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // Check every output beat
  always @(posedge core_clk) begin
    out_beat_t beat;
    out_beat_t want;
    out_beat_t model_want;
    if (core_reset_acted && pred_valid === 1'b1 && pred_ready && core_low_edges < 4) begin
      beat = '{resp: pred_resp, last: pred_last, data: pred_data};
      last_output_cycle = core_cycle;
      last_beat_cycle = core_cycle;
      beats_out++;
      if (expected.size() == 0) begin
        tb_fail($sformatf("unexpected output beat resp %b last %b data %h", pred_resp, pred_last, pred_data));
      end else begin
        want = expected.pop_front();
        if (!read_error_from_model && want.resp && want.data[63:56] == {4'(OP_STATUS), 4'(ST_OK)})
          want.data[0] = pred_data[0];
        if (case_run) begin
          if (file_expected.size() == 0) begin
            tb_fail("testbench scoreboard gives more beats than the case file");
          end else begin
            model_want = file_expected.pop_front();
            if (model_want != want)
              tb_fail($sformatf("testbench scoreboard %h and reference model %h disagree", want, model_want));
          end
        end
        if (beat != want)
          tb_fail($sformatf("output beat %0d: got resp %b last %b data %h, expected resp %b last %b data %h",
                            beats_out, beat.resp, beat.last, beat.data, want.resp, want.last, want.data));
      end
      if (pred_resp && pred_data[63:56] == {4'(OP_STATUS), 4'(ST_OK)})
        judge_read_error_flag(pred_data[0]);
      if (pred_resp) begin
        answers_out++;
        status_seen[pred_data[63:60]][pred_data[59:56]]++;
        if (pred_data[63:56] == {4'(OP_REF), 4'(ST_OK)})
          u_slave.clear_fetched();
      end
      if (pred_last && !pred_resp || pred_resp && pred_data[63:60] == 4'(OP_BLOCK))
        end_of_block();
    end
    pred_ready <= int'($urandom_range(99)) >= pred_stall_pct;
  end

  // Count blocks for the workload window
  function automatic void end_of_block();
    bit bi;
    blocks_out++;
    if (flight.size() > 0)
      void'(flight.pop_front());
    if (block_is_bi.size() == 0)
      return;
    bi = block_is_bi.pop_front();
    if (blocks_out == warmup_blocks) begin
      window_start_cycle = core_cycle;
      window_start_time = $realtime;
      window_start_beats = u_slave.r_beats;
    end else if (blocks_out > warmup_blocks) begin
      window_samples += bi ? 128 : 64;
      window_end_cycle = core_cycle;
      window_end_time = $realtime;
      window_end_beats = u_slave.r_beats;
    end
  endfunction

  // Record each packet's place among the status reads
  function automatic void note_packet();
    flight_block block;
    if (model.last_was_block) begin
      block = new();
      block.window = status_reads_taken;
      block.lines = model.block_lines;
      flight.push_back(block);
    end
    if (model.last_was_status_read)
      status_reads_taken++;
  endfunction

  // Give an error beat the read that must report it
  function automatic void note_error_beat(bit [33:0] line);
    error_beats++;
    foreach (flight[i])
      if (flight[i].lines.exists(line)) begin
        error_events.push_back('{line: line, read: flight[i].window});
        return;
      end
    tb_fail($sformatf("error beat of line %h, which no block in flight reads", line));
  endfunction

  // Judge bit 0 of a status read against the error beats that it must report
  function automatic void judge_read_error_flag(bit flag);
    int read;
    bit owed;
    read = status_reads_out++;
    owed = 0;
    for (int i = error_events.size() - 1; i >= 0; i--)
      if (error_events[i].read <= read) begin
        if (error_events[i].read < read)
          tb_fail($sformatf("error beat of line %h was owed to status read %0d and is still open at read %0d",
                            error_events[i].line, error_events[i].read, read));
        owed = 1;
        error_events.delete(i);
      end
    if (flag && !owed)
      tb_fail($sformatf("status read %0d reports a read error, but no error beat is owed to it", read));
    if (!flag && owed)
      tb_fail($sformatf("status read %0d reports no read error, but an error beat is owed to it", read));
    if (flag)
      flag_reports++;
  endfunction

  // Stop a run that makes no progress
  always @(posedge core_clk) begin
    if ((expected.size() > 0 || cmd_queue.size() > 0) && core_rst_n && core_cycle - last_output_cycle > 10000) begin
      tb_fail($sformatf("no command taken and no output for 10000 cycles, %0d beats expected, %0d beats to send",
                        expected.size(), cmd_queue.size()));
      finish_run();
    end
    if (expected.size() == 0 && cmd_queue.size() == 0 || cmd_valid && cmd_ready)
      last_output_cycle = core_cycle;
    if (error_count > 200)
      finish_run();
  end

  // Port events for the reset sweep
  // Each edge time is kept for a while, so that the sweep can count the edges of both clocks between two events.
  realtime core_edges [$];
  realtime fabric_edges [$];
  longint last_taken_count = 0;
  realtime last_taken_time = 0;
  realtime ar_shown_times [$];
  realtime ar_taken_times [$];
  realtime r_taken_times [$];
  longint cmd_open_count = 0;
  realtime cmd_open_time = 0;
  bit cmd_was_ready = 0;
  bit cmd_open_taken = 0;
  bit ar_was_valid = 0;

  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 256)
      void'(core_edges.pop_front());
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_last === 1'b1) begin
      last_taken_count++;
      last_taken_time = $realtime;
    end
    if (cmd_ready === 1'b1 && !cmd_was_ready) begin
      cmd_open_count++;
      cmd_open_time = $realtime;
      cmd_open_taken = cmd_valid === 1'b1;
    end
    cmd_was_ready = cmd_ready === 1'b1;
  end

  // An AR shown after fabric edge n is first sampled at edge n + 1
  always @(posedge fabric_clk) begin
    if (axi_arvalid === 1'b1 && !ar_was_valid && fabric_edges.size() > 0)
      ar_shown_times.push_back(fabric_edges[$]);
    ar_was_valid = axi_arvalid === 1'b1;
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
      ar_taken_times.push_back($realtime);
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
      r_taken_times.push_back($realtime);
    fabric_edges.push_back($realtime);
    if (fabric_edges.size() > 256)
      void'(fabric_edges.pop_front());
  end

  // Follow the limit that the test sets at time zero
  initial begin
    while ($realtime < limit_us * 1us)
      #1us;
    tb_fail($sformatf("watchdog: run longer than %0.0f us", limit_us));
    finish_run();
  end

  // Helpers
  task automatic send(packet_t packet);
    foreach (packet[i])
      cmd_queue.push_back(packet[i]);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_queue(int depth);
    while (cmd_queue.size() > depth)
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    while (cmd_queue.size() > 0 || cmd_valid || expected.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic send_block(int bx, int by, int mv0x, int mv0y, bit bi, int mv1x, int mv1y, int filter_set,
                            int ref0, int ref1, int w0, int w1, int offset);
    send(block_packet(bx, by, mv0x, mv0y, bi, mv1x, mv1y, filter_set, ref0, ref1, w0, w1, offset));
    block_is_bi.push_back(bi);
  endtask

  // Block with its list-0 window at (x, y) in a chosen partition, and its list-1 window at (x1, y1)
  task automatic send_window_block(int partition, int x, int y, bit bi, int x1, int y1, int ref0, int ref1);
    int bx;
    int by;
    bx = ((clamp(x, 0, 8191) >> 3) & ~1) | (partition & 1);
    by = ((clamp(y, 0, 8191) >> 3) & ~1) | (partition >> 1);
    send_block(bx, by, 16 * (x + 3 - 8 * bx), 16 * (y + 3 - 8 * by), bi, 16 * (x1 + 3 - 8 * bx),
               16 * (y1 + 3 - 8 * by), 0, ref0, ref1, 1, 1, 0);
  endtask

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Loaded sets, references and mode for random traffic
  task automatic configure();
    int taps [16][8];
    luma_taps(taps);
    send(coef_packet(0, taps));
    random_taps(taps);
    send(coef_packet(1, taps));
    luma_taps(taps);
    for (int phase = 0; phase < 16; phase++)
      taps[phase][7] = taps[phase][7] + 1;
    send(coef_packet(2, taps));
    send(ref_packet(0, 320, 192, 40, 34'h0010000));
    send(ref_packet(1, 203, 117, 26, 34'h0020000));
    send(ref_packet(2, 512, 64, 64, 34'h3FFFFF000));
    send(ref_packet(3, 97, 250, 13, 34'h0030000));
    send(mode_packet(1, 1));
  endtask

  // Weights of one block in ten from the standards' whole range at the mode's D, (1 << D) - 128 to (1 << D) + 127
  task automatic random_block(int max_vector);
    bit bi;
    int unity;
    int w0;
    int w1;
    bi = $urandom_range(1);
    unity = 1 << model.denominator;
    w0 = unity;
    w1 = unity;
    if ($urandom_range(9) == 0) begin
      w0 = random_between(unity - 128, unity + 127);
      w1 = random_between(unity - 128, unity + 127);
    end
    send_block(random_between(0, 40), random_between(0, 31), random_between(-max_vector, max_vector),
               random_between(-max_vector, max_vector), bi, random_between(-max_vector, max_vector),
               random_between(-max_vector, max_vector), random_between(0, 2), random_between(0, 3),
               random_between(0, 3), w0, w1, random_between(-40, 40));
  endtask

  task automatic random_traffic(int packets, int max_vector, bit with_config);
    int choice;
    int taps [16][8];
    packet_t packet;
    for (int n = 0; n < packets; n++) begin
      wait_queue(48);
      choice = int'($urandom_range(99));
      if (!with_config || choice >= 10) begin
        random_block(max_vector);
      end else if (choice < 3) begin
        send(mode_packet(random_between(0, 4), $urandom_range(1)));
      end else if (choice < 5) begin
        random_taps(taps);
        send(coef_packet(random_between(1, 2), taps));
      end else if (choice < 7) begin
        send(status_packet());
      end else if (choice < 8) begin
        packet = block_packet(1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0);
        packet[0].data[63:60] = 4'(random_between(6, 15));
        if ($urandom_range(1))
          void'(packet.pop_back());
        packet[packet.size() - 1].last = 1'b1;
        send(packet);
      end else if (choice < 9) begin
        send(ref_packet(3, random_between(1, 300), random_between(1, 300), 40, 34'h0030000));
      end else begin
        send_block(random_between(0, 40), random_between(0, 31), 5, 5, 0, 0, 0, random_between(3, 7), 0, 0, 1, 1,
                   0);
      end
      if (status_read_pct > 0 && int'($urandom_range(99)) < status_read_pct)
        send(status_packet());
    end
  endtask

  // Error lines among the tiles that random blocks read, on references 0 and 1 of the configuration
  task automatic random_error_lines(int count);
    bit [33:0] line;
    for (int n = 0; n < count; n++) begin
      if (n % 2 == 0)
        line = 34'h0010000 + 34'(40 * random_between(0, 47) + random_between(0, 39));
      else
        line = 34'h0020000 + 34'(26 * random_between(0, 29) + random_between(0, 25));
      error_lines[line] = (n % 3 == 0) ? 2'b11 : 2'b10;
    end
  endtask

  // Case files lie in tests/cases beside the bench's folder, so that a patched copy of tb and tests reads its own
  function automatic string case_folder();
    string file;
    int slashes;
    file = `__FILE__;
    slashes = 0;
    for (int i = file.len() - 1; i >= 0; i--)
      if (file[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {file.substr(0, i), "tests/cases/"};
      end
    return "tests/cases/";
  endfunction

  // Case file from the reference model
  task automatic run_case(string name);
    logic [71:0] words [0:8191];
    string path;
    path = {case_folder(), name, ".hex"};
    for (int i = 0; i < 8192; i++)
      words[i] = '0;
    $readmemh(path, words);
    if (words[0][71:68] == 4'd0)
      tb_fail({"case file ", path, " is empty or missing"});
    case_run = 1;
    for (int i = 0; i < 8192; i++) begin
      case (words[i][71:68])
        4'd0: break;
        4'd1: begin
          wait_queue(64);
          cmd_queue.push_back('{last: words[i][64], data: words[i][63:0]});
        end
        4'd2: file_expected.push_back('{resp: words[i][65], last: words[i][64], data: words[i][63:0]});
        4'd3: error_lines[words[i][33:0]] = words[i][65:64];
        4'd4: wait_idle();
        default: tb_fail($sformatf("case file %s word %0d has kind %0d", path, i, words[i][71:68]));
      endcase
    end
    $display("case %s loaded, %0d beats expected from the model", path, file_expected.size());
  endtask

  // Resets
  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    fabric_rst_n = 1'b0;
    #(length_ns * 1ns);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_r_beats(longint count);
    longint target;
    target = u_slave.r_beats + count;
    while (u_slave.r_beats < target && expected.size() > 0)
      @(posedge fabric_clk);
  endtask

  task automatic wait_bursts(longint count);
    longint target;
    target = u_slave.ar_count + count;
    for (int cycles = 0; u_slave.ar_count < target; cycles++) begin
      if (cycles == 2000) begin
        tb_fail($sformatf("%0d of %0d bursts presented within 2000 cycles", count - target + u_slave.ar_count,
                          count));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  // Record the line of every AR taken
  bit [33:0] ar_lines [$];

  always @(posedge fabric_clk)
    if (fabric_rst_n && axi_arvalid === 1'b1 && axi_arready === 1'b1)
      ar_lines.push_back(axi_araddr[39:6]);

  // Compare the bursts taken since a mark with the lines wanted, in any order
  function automatic bit bursts_are(int mark, bit [33:0] wanted [$]);
    bit [33:0] seen [$];
    for (int i = mark; i < ar_lines.size(); i++)
      seen.push_back(ar_lines[i]);
    seen.sort();
    wanted.sort();
    if (seen.size() != wanted.size())
      return 0;
    foreach (seen[i])
      if (seen[i] != wanted[i])
        return 0;
    return 1;
  endfunction

  function automatic string burst_list(int mark);
    string text;
    text = "";
    for (int i = mark; i < ar_lines.size(); i++)
      text = {text, $sformatf(" %h", ar_lines[i])};
    return text;
  endfunction

  // Stream of L2 hits, set collisions and fills met by hits
  task automatic l2_hits();
    int taps [16][8];
    longint bursts;
    luma_taps(taps);
    send(coef_packet(0, taps));
    send(ref_packet(0, 2048, 256, 256, 34'h0040000));
    send(ref_packet(1, 2048, 256, 256, 34'h0080000));
    send(mode_packet(0, 0));

    // Regions 128 samples apart share their L1 and L2 sets, so partition 0 misses in L1 and hits in L2
    $display("l2_hits: L1 conflicts served from the L2");
    for (int pass = 0; pass < 6; pass++)
      for (int region = 0; region < 3; region++)
        send_block(2 + 16 * region, 2, 4, 20, 0, 0, 0, 0, 0, 0, 1, 1, 0);
    wait_idle();

    // Five regions on two references overflow one L2 set of four ways
    $display("l2_hits: same-set collisions and evictions");
    for (int pass = 0; pass < 3; pass++)
      for (int region = 0; region < 5; region++)
        send_block(4 + 16 * region, 4, -3, 9, 1, 5, -7, 0, 0, 1, 1, 1, 0);
    wait_idle();

    // Back-to-back misses and hits to one set and its neighbours, on every partition
    $display("l2_hits: back-to-back misses and hits, neighbouring sets");
    cmd_gap_pct = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int block = 0; block < 12; block++)
        send_block(64 + block, 8 + (block & 1), 16 * (block % 3) + 3, 5, block & 1, -40, 11, 0, pass, 1 - pass, 1,
                   1, 0);
    wait_idle();

    // Two partitions on one cold line in consecutive cycles need one burst between them
    $display("l2_hits: two partitions on one cold line");
    axi_jitter = 0;
    ar_stall_pct = 0;
    r_stall_pct = 0;
    for (int step = 0; step < 4; step++) begin
      send_block(8 * step, 30, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0);
      if (step > 0) begin
        wait_queue(0);
        wait_core(step);
      end
      send_block(8 * step + 1, 30, -128, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0);
      wait_idle();
    end

    // Sweep a second partition's request across the fill of the first one's line, one cycle a step. Each pair
    // ends the stream, so no later fill of the same miss entry can hide a request that was never woken.
    $display("l2_hits: requests arriving while the line completes");
    begin
      longint sent_cycle;
      send_block(240, 30, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0);
      wait_queue(0);
      sent_cycle = core_cycle;
      while (u_slave.bursts.size() == 0)
        @(posedge core_clk);
      while (u_slave.bursts.size() > 0)
        @(posedge core_clk);
      $display("l2_hits: last R beat of a cold block %0d cycles after its command, second blocks sent at 104 to 151",
               core_cycle - sent_cycle);
      wait_idle();
    end
    for (int step = 0; step < 48; step++) begin
      send_block(32 + 8 * (step % 24), 28 - 4 * (step / 24), 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0);
      wait_queue(0);
      wait_core(104 + step);
      send_block(33 + 8 * (step % 24), 28 - 4 * (step / 24), -128, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0);
      wait_idle();
    end

    // Four misses fill every way of a set, and a fifth line of that set meets the oldest one's completion
    $display("l2_hits: fifth line of a set with every way pending");
    for (int step = 0; step < 12; step++) begin
      for (int way = 0; way < 4; way++)
        send_block(144 + 16 * way + (way & 1), 2 + 2 * step + ((way >> 1) & 1), -128 * (way & 1),
                   -128 * ((way >> 1) & 1), 0, 0, 0, 0, 0, 0, 1, 1, 0);
      wait_queue(0);
      wait_core(100 + 3 * step);
      send_block(208, 2 + 2 * step, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0);
      wait_idle();
    end

    // Four references of one tile row put their edge tiles in one L2 set, and a window beyond the left or right
    // edge reads exactly one line. After a reference write has cleared the set, its four ways fill in a known
    // order, a fifth line is asked for, and other partitions ask for the first three lines again while every fill
    // is still pending. A victim chosen among pending ways shows as a second burst for one of those lines.
    $display("l2_hits: pending lines asked for again after their set has filled up");
    for (int index = 0; index < 4; index++)
      send(ref_packet(index, 129, 4, 17, 34'h0050000 + 34'(index) * 34'h100));
    wait_idle();
    axi_latency = 600;
    for (int line = 0; line < 4; line++) begin
      send_window_block(line, -16, 0, 0, 0, 0, line, 0);
      wait_bursts(1);
    end
    send_window_block(2, -16, 0, 1, 128, 0, 2, 0);
    wait_core(50);
    for (int line = 0; line < 3; line++)
      send_window_block((line + 3) % 4, -16, 0, 1, -16, 0, (line + 3) % 4, line);
    wait_idle();
    axi_latency = 100;

    // Four lines of a cleared set, each filled before the next is asked for, must all stay in its four ways.
    // Pictures of 16x8 tiles put their top-left corner tiles in set 0 and their bottom-right ones in set 127, so
    // an address bit of either tag array that is stuck either way shows as an evicted line.
    $display("l2_hits: four lines of one set asked for again after their fills");
    for (int index = 0; index < 4; index++)
      send(ref_packet(index, 128, 32, 16, 34'h0050000 + 34'(index) * 34'h100));
    wait_idle();
    for (int corner = 0; corner < 2; corner++) begin
      for (int line = 0; line < 4; line++) begin
        send_window_block(line, 216 * corner - 16, 116 * corner - 16, 0, 0, 0, line, 0);
        wait_idle();
      end
      bursts = u_slave.ar_count;
      for (int line = 0; line < 4; line++)
        send_window_block((line + 1) % 4, 216 * corner - 16, 116 * corner - 16, 0, 0, 0, line, 0);
      wait_idle();
      if (u_slave.ar_count != bursts)
        tb_fail($sformatf("%0d of four lines of set %0d fetched again, so a line was evicted while a way was free",
                          u_slave.ar_count - bursts, 127 * corner));
    end

    // Runs of eight blocks on one window drive the use counts of its L1 lines up and down in partition 1, and
    // blocks on two windows 64 and 128 samples to the right want the same L1 sets meanwhile. A line must not be
    // replaced while a queued block still reads it.
    $display("l2_hits: L1 lines in use by runs of blocks, other lines of their sets wanted meanwhile");
    send(ref_packet(0, 2048, 256, 256, 34'h0040000));
    wait_idle();
    for (int run = 0; run < 4; run++) begin
      for (int block = 0; block < 8; block++)
        send_window_block(1, 144, 36, 0, 0, 0, 0, 0);
      for (int block = 0; block < 6; block++)
        send_window_block(1, 208 + 64 * (block & 1), 36, 0, 0, 0, 0, 0);
    end
    wait_idle();

    wake_cases();
    queued_read();
  endtask

  // Pictures for the wake register cases
  // References 0 to 2 are one tile row of 129 samples, so their left and right edge tiles all fall in L2 set 0 and
  // L1 set 0, and a window beyond either edge reads exactly one line. Reference 3 is a large picture whose aligned
  // 16x16 windows read eight lines each, for streams of L2 hits.
  bit [33:0] edge_base;

  task automatic wake_pictures(bit [33:0] base);
    edge_base = base;
    for (int index = 0; index < 3; index++)
      send(ref_packet(index, 129, 4, 17, base + 34'(index) * 34'h100));
    send(ref_packet(3, 2048, 256, 256, 34'h0040000));
    wait_idle();
  endtask

  // Write reference 3 again, which clears both caches
  task automatic clear_caches();
    send(ref_packet(3, 2048, 256, 256, 34'h0040000));
    wait_idle();
  endtask

  function automatic bit [33:0] edge_line(int index, bit right);
    return edge_base + 34'(index) * 34'h100 + (right ? 34'd16 : 34'd0);
  endfunction

  task automatic send_edge_block(int partition, int index, bit right);
    send_window_block(partition, right ? 128 : -16, 0, 0, 0, 0, index, 0);
  endtask

  task automatic send_stream_window(int partition, int x, int y);
    send_window_block(partition, x, y, 0, 0, 0, 3, 0);
  endtask

  // Six windows of reference 3 off L2 set 0 and L1 set 0, 48 lines
  task automatic send_stream(int partition);
    for (int window = 1; window < 7; window++)
      send_stream_window(partition, 16 * (window & 3), 16 * (window >> 2));
  endtask

  // Requests answered at the fill from the wake registers, and the requests that must not be
  task automatic wake_cases();
    int mark;
    bit [33:0] wanted [$];

    // Partitions 0 and 2 fill the four ways of set 0 and partition 1 asks for a fifth line, so it waits on the
    // oldest miss entry without wanting its line. It must be replayed and fetch its own line.
    $display("l2_hits: fifth line of a set with every way pending, alone in its partition");
    wake_pictures(34'h0060000);
    axi_latency = 300;
    mark = ar_lines.size();
    send_edge_block(0, 0, 0);
    wait_bursts(1);
    send_edge_block(0, 1, 0);
    wait_bursts(1);
    send_edge_block(2, 2, 0);
    wait_bursts(1);
    send_edge_block(2, 0, 1);
    wait_bursts(1);
    send_edge_block(1, 1, 1);
    wait_idle();
    wanted = '{edge_line(0, 0), edge_line(1, 0), edge_line(2, 0), edge_line(0, 1), edge_line(1, 1)};
    if (!bursts_are(mark, wanted))
      tb_fail({"fifth line of a pending set: bursts", burst_list(mark), ", one for each of five lines wanted"});

    // Partitions 0 and 2 hold all 32 miss entries, and partition 1 misses a line of another set meanwhile
    $display("l2_hits: a miss while all 32 miss entries are busy, alone in its partition");
    mark = ar_lines.size();
    wanted.delete();
    for (int window = 0; window < 2; window++) begin
      send_stream_window(0, 16 * window, 16);
      send_stream_window(2, 32 + 16 * window, 16);
    end
    for (int tile_y = 4; tile_y < 8; tile_y++)
      for (int tile_x = 0; tile_x < 8; tile_x++)
        wanted.push_back(34'h0040000 + 34'(256 * tile_y + tile_x));
    wait_bursts(32);
    send_edge_block(1, 2, 1);
    wanted.push_back(edge_line(2, 1));
    wait_idle();
    if (!bursts_are(mark, wanted))
      tb_fail($sformatf("miss with every miss entry busy: %0d bursts, 33 wanted, one for each line",
                        ar_lines.size() - mark));
    axi_latency = 100;

    // Partitions 0 and 1 wait for line A, partitions 2 and 3 fill the other three ways of set 0, and partition 0
    // asks for a fifth line B, which waits on A's miss entry. Partition 1 streams hits meanwhile, so its read queue
    // is full when A completes, and its woken read may wait for room. B is replayed at A's retirement and must not
    // take A's way while a woken or queued read of A is still to start, so A is fetched once.
    // Two lines of reference 3 are put in ways 0 and 2 of set 0 first, so that A fills way 1. Its rows then share
    // no bank group with the streamed hits, which all sit in way 0, and the stream's reads keep their own spacing
    // through A's fill. Each step starts the stream one cycle later, which moves those reads against A's
    // completion, and the woken read finds no room in about half the steps.
    $display("l2_hits: woken read held by a full read queue while a miss on its set looks for a way");
    for (int step = 0; step < 4; step++) begin
      clear_caches();
      send_stream_window(3, 0, 0);
      send_stream_window(3, 128, 0);
      send_stream(3);
      wait_idle();
      mark = ar_lines.size();
      send_edge_block(0, 0, 0);
      send_edge_block(1, 0, 0);
      send_edge_block(2, 1, 0);
      send_edge_block(2, 2, 0);
      send_edge_block(3, 0, 1);
      send_edge_block(0, 1, 1);
      wait_queue(0);
      wait_core(40 + step);
      send_stream(1);
      wait_idle();
      wanted = '{edge_line(0, 0), edge_line(1, 0), edge_line(2, 0), edge_line(0, 1), edge_line(1, 1)};
      if (!bursts_are(mark, wanted))
        tb_fail({"woken read and a miss on its set: bursts", burst_list(mark), ", one for each of five lines wanted"});
    end

    // Four lines fill set 0 in ways 0, 2, 1 and 3. Line A then takes way 0, and hits on the lines of ways 2, 1 and
    // 3 during its round trip leave pseudo-LRU pointing at way 0. A is answered from its wake register, a later
    // miss on the set must take another way, and A asked for again from another partition must hit.
    $display("l2_hits: line answered from its wake register, then a miss on its set");
    clear_caches();
    send_edge_block(0, 0, 0);
    wait_idle();
    send_edge_block(0, 1, 0);
    wait_idle();
    send_edge_block(1, 2, 0);
    wait_idle();
    send_edge_block(1, 0, 1);
    wait_idle();
    axi_latency = 300;
    mark = ar_lines.size();
    send_edge_block(2, 1, 1);
    wait_bursts(1);
    send_edge_block(3, 1, 0);
    wait_queue(0);
    wait_core(40);
    send_edge_block(3, 2, 0);
    wait_queue(0);
    wait_core(40);
    send_edge_block(2, 0, 1);
    wait_idle();
    axi_latency = 100;
    send_edge_block(0, 2, 1);
    wait_idle();
    send_edge_block(1, 1, 1);
    wait_idle();
    wanted = '{edge_line(1, 1), edge_line(2, 1)};
    if (!bursts_are(mark, wanted))
      tb_fail({"line answered from its wake register and asked for again: bursts", burst_list(mark),
               ", one each for the line and the later miss wanted"});

    // One partition can have two requests waiting for one L2 line, because the L1 tag holds the list and the L2
    // tag does not: the list-0 prediction of a block on partition 0 and the list-1 prediction of a block on
    // partition 2 read the same tile. Partition 0 streams hits meanwhile, so its read queue is full when the line
    // completes. One waiter is answered from the wake register and the other by a replay that must wait for room.
    $display("l2_hits: two waiters of one partition on one line, read queue full at the fill");
    clear_caches();
    send_stream(1);
    wait_idle();
    mark = ar_lines.size();
    send_edge_block(0, 0, 0);
    send_window_block(2, -16, 0, 1, -16, 0, 0, 0);
    send_stream(0);
    wait_idle();
    wanted = '{edge_line(0, 0)};
    if (!bursts_are(mark, wanted))
      tb_fail({"two waiters of one partition: bursts", burst_list(mark), ", one wanted"});

    // Partition 0 waits for one new line at a time, tile step + 1 of reference 0, and then asks for tile step + 1
    // of reference 1, which partition 1 has read. Tile step of both is still in partition 0's L1 from the step
    // before, so each block sends exactly one request. The request for reference 1 is granted in its first cycle
    // in the boundary register, so it is a direct hit. Its block is sent 128 cycles after the other one, which
    // puts the hit in T2 within a cycle of the line's retirement, and every fourth step sends it one cycle later.
    // The drift of the fabric clock moves each step by a cycle either way, so in some steps the hit reaches T2 in
    // the completion write cycle and is pushed together with the woken read into an empty queue, where it must
    // keep its 9-cycle latency.
    $display("l2_hits: direct hit pushed in the cycle of a woken read");
    clear_caches();
    for (int window = 0; window < 9; window++)
      send_window_block(1, 16 * window, 0, 0, 0, 0, 1, 0);
    wait_idle();
    send_edge_block(0, 0, 0);
    send_edge_block(0, 1, 0);
    wait_idle();
    for (int step = 0; step < 12; step++) begin
      mark = ar_lines.size();
      send_window_block(0, 8 * step, 0, 0, 0, 0, 0, 0);
      wait_queue(0);
      wait_core(128 + step / 4);
      send_window_block(0, 8 * step, 0, 0, 0, 0, 1, 0);
      wait_idle();
      wanted = '{edge_base + 34'(step + 1)};
      if (!bursts_are(mark, wanted))
        tb_fail({"direct hit beside a woken read: bursts", burst_list(mark), ", one wanted"});
    end

    shared_cold_windows();
    high_entry_wake();
    high_entry_latency();
  endtask

  // Four partitions read the same 15 cold windows of reference 3 at once, so each of the 225 lines has one
  // allocation and three requests that find it pending. Each window is three tiles by five, and the next one is 17
  // tiles to the right, so neighbouring windows share L2 sets and their lines spread over the ways. With the AXI
  // latency at 8 fabric cycles the port needs 225 * 4 beats * 1.25 ns, 1013 core cycles, for the lines. The design
  // takes about 1600 from the first command beat to the last output beat and the RTL without the wake registers
  // about 2010, when every waiter costs a second lookup. The case fails above 1800 cycles, 16/9 of the AXI time.
  task automatic shared_cold_windows();
    int mark;
    longint first_cycle;
    longint cycles;
    bit [33:0] wanted [$];
    $display("l2_hits: four partitions on the same cold windows");
    clear_caches();
    axi_latency = 8;
    mark = ar_lines.size();
    for (int window = 0; window < 15; window++) begin
      for (int partition = 0; partition < 4; partition++)
        send_stream_window(partition, 4 + 136 * window, 2);
      for (int tile_y = 0; tile_y < 5; tile_y++)
        for (int tile_x = 17 * window; tile_x < 17 * window + 3; tile_x++)
          wanted.push_back(34'h0040000 + 34'(256 * tile_y + tile_x));
    end

    // Time the case at the ports
    while (!(cmd_valid === 1'b1 && cmd_ready === 1'b1))
      @(posedge core_clk);
    first_cycle = core_cycle;
    wait_idle();
    cycles = last_beat_cycle - first_cycle;
    axi_latency = 100;
    $display("l2_hits: %0d bursts, %0d core cycles from the first command beat to the last output beat, 1800 allowed",
             ar_lines.size() - mark, cycles);
    if (!bursts_are(mark, wanted))
      tb_fail($sformatf("four partitions on the same cold windows: %0d bursts, one for each of 225 lines wanted",
                        ar_lines.size() - mark));
    if (cycles > 1800)
      tb_fail($sformatf("four partitions on the same cold windows took %0d core cycles, more than 1800", cycles));
  endtask

  // Partition 0 first misses on the eight lines of one window, so its request for line A takes wait entry 8, and
  // those fills retire well before A. Partitions 2 and 3 fill the other three ways of set 0, and partition 1 asks
  // for a fifth line B, which waits on A's miss entry. Partition 0 streams hits meanwhile, so its read queue is full
  // when A completes, and the request may wait in the wake register. B is replayed at A's retirement and must not
  // take A's way before A's read starts, so A is fetched once. Each step starts the stream one cycle later, which
  // moves the read starts against A's completion.
  task automatic high_entry_wake();
    int mark;
    bit [33:0] wanted [$];
    $display("l2_hits: woken read of wait entry 8 held by a full read queue while a miss on its set looks for a way");
    for (int step = 0; step < 8; step++) begin
      clear_caches();
      send_stream_window(3, 0, 0);
      send_stream_window(3, 128, 0);
      send_stream(3);
      wait_idle();

      // Fill wait entries 0 to 7 of partition 0
      mark = ar_lines.size();
      wanted.delete();
      send_stream_window(0, 64, 0);
      for (int tile_y = 0; tile_y < 4; tile_y++)
        for (int tile_x = 8; tile_x < 10; tile_x++)
          wanted.push_back(34'h0040000 + 34'(256 * tile_y + tile_x));
      wait_bursts(8);
      wait_core(40);

      // Fill set 0 and wait on A
      send_edge_block(0, 0, 0);
      send_edge_block(2, 1, 0);
      send_edge_block(2, 2, 0);
      send_edge_block(3, 0, 1);
      send_edge_block(1, 1, 1);
      wait_queue(0);
      wait_core(40 + step);
      send_stream(0);
      wait_idle();

      // Compare the bursts, with A once
      wanted.push_back(edge_line(0, 0));
      wanted.push_back(edge_line(1, 0));
      wanted.push_back(edge_line(2, 0));
      wanted.push_back(edge_line(0, 1));
      wanted.push_back(edge_line(1, 1));
      if (!bursts_are(mark, wanted))
        tb_fail({"woken read of wait entry 8 and a miss on its set: bursts", burst_list(mark),
                 ", one for each of the lines wanted"});
    end
  endtask

  // A fill one fabric cycle behind its address against a queued L2 read of the way that it fills. References 0 to 3
  // are 129x33 samples at a stride of 17 tiles, so their corner tiles (16, 8) and tile (0, 0) of reference 0 all
  // fall in L2 set 0. Partition 0 fills a 3x5 tile window of reference 0, whose last tile is line A, and three
  // corner misses take the other ways of set 0 while the slave holds R. Partition 1 then reads the same window,
  // all hits, so its read queue is full when A is pushed. Partition 0 misses on line E, tile (0, 0), whose only
  // way without a pending fill is A's, and R opens a few cycles later. E's burst then comes one fabric cycle
  // after its address, behind the three held ones. The two delays sweep E's fill across A's queued read at each
  // core cycle, at 900 and 800 MHz.
  task automatic queued_read();
    int taps [16][8];
    int mark;
    int steps;
    int refetch_steps;
    real periods [2];
    real saved_period;
    int saved_latency;
    int saved_jitter;
    int saved_gap;
    int saved_stalls [2];
    bit [33:0] wanted [$];
    bit [33:0] base [4];
    $display("queued_read: fills one fabric cycle behind their address against a queued L2 read of their way");
    luma_taps(taps);
    send(coef_packet(0, taps));
    send(mode_packet(0, 0));
    for (int index = 0; index < 4; index++) begin
      base[index] = 34'h0070000 + 34'(index) * 34'h400;
      send(ref_packet(index, 129, 33, 17, base[index]));
    end
    wait_idle();
    saved_period = core_period;
    saved_latency = axi_latency;
    saved_jitter = axi_jitter;
    saved_gap = cmd_gap_pct;
    saved_stalls = '{ar_stall_pct, r_stall_pct};
    axi_latency = 0;
    axi_jitter = 0;
    ar_stall_pct = 0;
    r_stall_pct = 0;
    cmd_gap_pct = 0;
    periods = '{1.111, 1.25};
    steps = 0;
    refetch_steps = 0;
    foreach (periods[k]) begin
      core_period = periods[k];
      wait_core(4);
      for (int hit_delay = 41; hit_delay <= 44; hit_delay++) begin
        for (int release_delay = 2; release_delay <= 8; release_delay++) begin
          // Fill the window of reference 0 from empty caches
          send(ref_packet(0, 129, 33, 17, base[0]));
          wait_idle();
          mark = ar_lines.size();
          wanted.delete();
          send_block(14, 2, 120, 88, 0, 0, 0, 0, 0, 0, 1, 1, 0);
          for (int tile_y = 4; tile_y <= 8; tile_y++)
            for (int tile_x = 14; tile_x <= 16; tile_x++)
              wanted.push_back(base[0] + 34'(17 * tile_y + tile_x));
          wait_idle();

          // Leave the other three ways of set 0 pending
          rvalid_hold_low = 1;
          for (int index = 1; index < 4; index++) begin
            send_block(99 + index, 101, 0, 0, 0, 0, 0, 0, index, 0, 1, 1, 0);
            wanted.push_back(base[index] + 34'(17 * 8 + 16));
          end
          wait_queue(0);
          wait_core(40);

          // Queue partition 1's hits with line A last, then miss on line E
          send_block(15, 2, -8, 88, 0, 0, 0, 0, 0, 0, 1, 1, 0);
          wait_queue(0);
          wait_core(hit_delay);
          send_block(0, 0, -640, -640, 0, 0, 0, 0, 0, 0, 1, 1, 0);
          wanted.push_back(base[0]);
          wait_queue(0);
          wait_core(release_delay);
          rvalid_hold_low = 0;
          wait_idle();

          // Check the bursts, with A fetched again when E takes its way before partition 1's lookup of A
          if (!bursts_are(mark, wanted)) begin
            wanted.push_back(base[0] + 34'(17 * 8 + 16));
            if (bursts_are(mark, wanted))
              refetch_steps++;
            else
              tb_fail($sformatf("queued_read at %0.3f ns, delays %0d and %0d: bursts%s, 19 lines wanted, A up to twice",
                                core_period, hit_delay, release_delay, burst_list(mark)));
          end
          steps++;
        end
      end
      $display("queued_read: %0d steps done at a core period of %0.3f ns, A fetched again in %0d", steps, core_period,
               refetch_steps);
    end
    core_period = saved_period;
    axi_latency = saved_latency;
    axi_jitter = saved_jitter;
    cmd_gap_pct = saved_gap;
    ar_stall_pct = saved_stalls[0];
    r_stall_pct = saved_stalls[1];
    wait_core(4);
  endtask

  // Core cycles from the last R beat of line A, the one burst outstanding, to the first beat of the last block
  task automatic wake_latency(output int cycles);
    longint fill_cycle;
    while (u_slave.bursts.size() == 0)
      @(posedge core_clk);
    while (u_slave.bursts.size() > 0)
      @(posedge core_clk);
    fill_cycle = core_cycle;
    while (expected.size() >= 16)
      @(posedge core_clk);
    cycles = int'(core_cycle - fill_cycle);
  endtask

  // Partition 0 waits for line A alone, once from wait entry 0 and once from wait entry 8 behind eight misses of its
  // own whose fills retire long before A's. Both requests are woken at A's fill and answered alike, while a request
  // replayed at the fill instead costs a lookup. Each step moves the fill by one cycle against the fabric clock, and
  // the quickest answer from wait entry 8 must be as quick as the quickest from wait entry 0.
  task automatic high_entry_latency();
    int cycles;
    int quickest [2];
    $display("l2_hits: line A answered from wait entry 0 and from wait entry 8");
    quickest = '{1000, 1000};
    for (int step = 0; step < 4; step++) begin
      for (int entry = 0; entry < 2; entry++) begin
        clear_caches();
        send_stream_window(3, 0, 0);
        wait_idle();
        wait_core(step);
        if (entry == 1) begin
          send_stream_window(0, 64, 0);
          wait_bursts(8);
          wait_core(40);
        end
        axi_latency = 600;
        send_edge_block(0, 0, 0);
        wait_bursts(1);
        axi_latency = 100;
        wake_latency(cycles);
        wait_idle();
        $display("l2_hits: step %0d, wait entry %0d, %0d cycles from A's last R beat to the block's first beat", step,
                 8 * entry, cycles);
        if (cycles < quickest[entry])
          quickest[entry] = cycles;
      end
    end
    if (quickest[1] > quickest[0])
      tb_fail($sformatf("line A answered in %0d cycles at best from wait entry 8 and in %0d from wait entry 0",
                        quickest[1], quickest[0]));
  endtask

  // One of the eight aligned windows of a 64x32 region, which together read every L1 set once
  task automatic send_region_window(int partition, int x, int y, int window);
    send_window_block(partition, x + 16 * (window & 3), y + 16 * (window >> 2), 0, 0, 0, 0, 0);
  endtask

  // Two partitions each read four regions that share every L1 set, the L2 loses the third region, and the third
  // region is read again from the L1s, which must still hold it
  task automatic l1_lru();
    int taps [16][8];
    int tested [2];
    int helpers [2];
    int newer_regions;
    longint bursts;
    longint lost;

    // Let a run read fewer newer regions, so that the L2 keeps region 2
    newer_regions = 4;
    void'($value$plusargs("newer_regions=%d", newer_regions));
    luma_taps(taps);
    send(coef_packet(0, taps));
    send(mode_packet(0, 0));
    for (int phase = 0; phase < 2; phase++) begin
      tested = '{phase, phase + 2};
      helpers = '{1 - phase, 3 - phase};
      send(ref_packet(0, 2048, 256, 256, 34'h0040000));
      wait_idle();

      // Read regions 0 to 3, so that each L1 set ends with regions 2 and 3 in its two ways
      $display("l1_lru: partitions %0d and %0d read four regions on every L1 set", tested[0], tested[1]);
      for (int region = 0; region < 4; region++)
        for (int window = 0; window < 8; window++)
          for (int k = 0; k < 2; k++)
            send_region_window(tested[k], 128 * region, 64 * k, window);
      wait_idle();

      // Push region 2 out of the L2 with four newer lines in each of its sets, one region at a time
      for (int region = 4; region < 4 + newer_regions; region++) begin
        for (int window = 0; window < 8; window++)
          send_region_window(helpers[window & 1], 128 * region, 128, window);
        wait_idle();
      end

      // Read region 2 again in the partitions that hold it
      bursts = u_slave.ar_count;
      for (int window = 0; window < 8; window++)
        for (int k = 0; k < 2; k++)
          send_region_window(tested[k], 256, 64 * k, window);
      wait_idle();
      if (u_slave.ar_count != bursts)
        tb_fail($sformatf("partitions %0d and %0d fetched %0d lines of region 2 again, so an L1 evicted its newer line",
                          tested[0], tested[1], u_slave.ar_count - bursts));

      // Show that the L2 had lost region 2, so that a lost L1 line would have cost a burst
      bursts = u_slave.ar_count;
      for (int window = 0; window < 8; window++)
        for (int k = 0; k < 2; k++)
          send_region_window(helpers[k], 256, 64 * k, window);
      wait_idle();
      lost = u_slave.ar_count - bursts;
      $display("l1_lru: %0d of 128 lines of region 2 fetched again by partitions %0d and %0d",
               lost, helpers[0], helpers[1]);

      // Fail when the L2 still held all of region 2, because the L1 check above then proves nothing
      if (lost == 0)
        tb_fail("the L2 lost no line of region 2, so an L1 that evicted it would have cost no burst");
    end
  endtask

  // Sustained workload in decoder order
  task automatic workload();
    int taps [16][8];
    int ctus;
    int mv [2][2];
    int base_vector [2][2];
    int refs [2];
    bit bi;
    int ux;
    int uy;
    int bx;
    int by;
    ctus = 5;
    if ($value$plusargs("ctus=%d", ctus)) begin
    end
    luma_taps(taps);
    send(coef_packet(0, taps));
    for (int index = 0; index < 4; index++)
      send(ref_packet(index, 1920, 1080, 240, 34'h0100000 + 34'(index) * 34'h0100000));
    send(mode_packet(0, 0));
    wait_idle();
    block_is_bi.delete();
    blocks_out = 0;
    for (int list = 0; list < 2; list++)
      for (int axis = 0; axis < 2; axis++)
        base_vector[list][axis] = 16 * random_between(-24, 24);

    // CTU row 2 of the picture, 16x16 units in z-order, 8x8 blocks in z-order
    for (int ctu = 0; ctu < ctus; ctu++) begin
      for (int unit = 0; unit < 16; unit++) begin
        ux = 8 * ctu + 2 * ((unit & 1) | ((unit >> 1) & 2));
        uy = 16 + 2 * (((unit >> 1) & 1) | ((unit >> 2) & 2));
        bi = $urandom_range(1);
        for (int list = 0; list < 2; list++) begin
          for (int axis = 0; axis < 2; axis++)
            mv[list][axis] = base_vector[list][axis] + 16 * random_between(-4, 3) + random_between(1, 15);
          refs[list] = 2 * list + int'($urandom_range(7) == 0);
        end
        for (int block = 0; block < 4; block++) begin
          bx = ux + (block & 1);
          by = uy + (block >> 1);
          wait_queue(32);
          send_block(bx, by, mv[0][0], mv[0][1], bi, mv[1][0], mv[1][1], 0, refs[0], refs[1], 1, 1, 0);
        end
      end
      if (ctu == 0)
        warmup_blocks = block_is_bi.size();
    end
    wait_idle();
  endtask

  // Fill FIFO held full with pred_ready low, core clock slowed below the fabric rate
  task automatic fifo_full();
    int outstanding;
    configure();
    wait_idle();
    rvalid_hold_low = 1;
    r_stall_pct = 0;
    ar_stall_pct = 0;
    pred_stall_pct = 0;
    for (int block = 0; block < 48; block++)
      send_block((5 * block) % 40, (7 * block) % 24, 3, 5, 1, -4, 9, 0, 0, 2, 1, 1, 0);

    // Let misses pile up behind the held R channel
    outstanding = -1;
    while (u_slave.bursts.size() != outstanding) begin
      outstanding = u_slave.bursts.size();
      wait_core(300);
    end
    pred_stall_pct = 100;
    wait_core(20);
    $display("fifo_full: %0d bursts outstanding when the R channel opens", outstanding);
    if (outstanding <= 16)
      tb_fail($sformatf("only %0d bursts outstanding, fewer than the fill FIFO holds", outstanding));
    rvalid_hold_low = 0;
    wait_core(1500);
    pred_stall_pct = 30;
    wait_idle();
    if (u_slave.rready_low_edges == 0)
      tb_fail("axi_rready never fell, so the fill FIFO was never full");
    $display("fifo_full: axi_rready low for %0d fabric cycles with a beat waiting", u_slave.rready_low_edges);
  endtask

  // Resets in mid-traffic at the minimum length
  task automatic core_resets();
    for (int repetition = 0; repetition < 6; repetition++) begin
      configure();
      random_traffic(24, 96, 0);
      wait_r_beats(4 + 3 * repetition);

      // Odd repetitions hold ARREADY low so that an AR waits across the reset
      if (repetition % 2 == 1) begin
        arready_hold_low = 1;
        for (int wait_cycles = 0; wait_cycles < 2000 && axi_arvalid !== 1'b1; wait_cycles++)
          @(posedge fabric_clk);
        #((1.0 + 0.61 * repetition) * 1ns);
      end
      #(0.173 * repetition * 1ns);
      $display("core_reset %0d at %t, %0d bursts outstanding, arvalid %b", repetition, $realtime,
               u_slave.bursts.size(), axi_arvalid);
      core_reset_pulse(20.0);
      wait_core(40);
      arready_hold_low = 0;
      wait_idle();
    end
    configure();
    random_traffic(30, 96, 1);
    wait_idle();
  endtask

  task automatic fabric_resets();
    int stall_pct;
    configure();
    for (int repetition = 0; repetition < 8; repetition++) begin
      random_traffic(16, 128, 0);
      wait_r_beats(2 + 5 * repetition);

      // Even repetitions reset with two beats of a line taken and two still to come
      if (repetition % 2 == 0)
        while (u_slave.beat != 2 && u_slave.bursts.size() > 0)
          @(posedge fabric_clk);
      #(0.157 * repetition * 1ns);
      $display("fabric_reset %0d at %t, %0d bursts outstanding", repetition, $realtime, u_slave.bursts.size());
      fabric_reset_pulse(20.0);
      send_block(repetition, 3, 8, 8, 1, 24, -8, 0, 1, 2, 1, 1, 0);
    end

    // Reset while an address waits
    // ARREADY is high in about 15% of cycles, so that an address often waits. The pin falls at a different
    // point of the cycle each time, and the protocol checker wants ARVALID low at every edge of the reset.
    stall_pct = ar_stall_pct;
    ar_stall_pct = 85;
    for (int repetition = 0; repetition < 6; repetition++) begin
      int cycles;
      random_traffic(12, 128, 0);
      cycles = 0;
      do begin
        @(posedge fabric_clk);
        #(0.05ns);
        cycles++;
        if (cycles == 4000)
          tb_fail("no address waited on AR within 4000 fabric cycles");
      end while (!(axi_arvalid && !axi_arready) && cycles < 4000);
      #(0.19 * repetition * 1ns);
      $display("fabric_reset with a waiting address %0d at %t", repetition, $realtime);
      fabric_reset_pulse(20.0 + 2.0 * repetition);
    end
    ar_stall_pct = stall_pct;
    random_traffic(20, 128, 1);
    wait_idle();
  endtask

  task automatic both_resets();
    real skew;
    for (int repetition = 0; repetition < 3; repetition++) begin
      configure();
      random_traffic(20 + 10 * repetition, 96, 1);
      wait_core(random_between(50, 800));
      skew = real'($urandom_range(4000)) / 1000.0;
      $display("both_resets %0d at %t, skew %0.3f ns", repetition, $realtime, skew);
      fork
        core_reset_pulse(20.0 + skew);
        begin
          #(skew * 1ns);
          fabric_reset_pulse(20.0);
        end
      join
      wait_core(10);
      wait_idle();
    end
    configure();
    random_traffic(20, 96, 1);
    wait_idle();
  endtask

  // Reset sweep across one transfer of each bridge FIFO
  // The cycles are found at the ports, so that the run needs no internal name and runs on netlists alike. A probe
  // block on cold lines is sent into an idle design. Its first request is written into the request FIFO a fixed
  // number of core cycles after its last command beat, and the fabric side takes it on the third fabric edge after
  // the write (two synchronizer stages, then the pop), which is the edge after which axi_arvalid rises. Calibration
  // probes at several clock phases keep the one write cycle that fits every probe. The first beat of the first
  // burst is taken at the port a fixed number of fabric cycles after its AR, written into the fill FIFO on the next
  // fabric edge, and read by the core side on the third core edge after the write. The window runs from four core
  // cycles before the write, because the bridge reset asserts three to five cycles after its pin, to the take. The
  // edges of both clocks cut the window into intervals, and step k starts its reset in the middle of interval k of
  // its own transfer, so that every pair of first core and first fabric edges that can sample the pin is met.
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_FABRIC = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int SWEEP_LEAD_CYCLES = 4;
  localparam int SWEEP_MAX_WRITE_CYCLES = 120;

  // The AXI port opens after the fifth fabric edge with the pin high (two synchronizer stages, the tree register
  // and two port enable stages)
  localparam int FABRIC_OPEN_AFTER = 5;

  int sweep_write_cycles = 0;
  int sweep_beat_cycles = 0;
  int sweep_probe = 0;
  int sweep_core_open_cycles = -1;
  int sweep_steps = 0;

  function automatic real edge_period(realtime edges [$]);
    return (edges[edges.size() - 1] - edges[0]) / real'(edges.size() - 1);
  endfunction

  // Count the edges after one time and up to another, to within a picosecond
  function automatic int edges_between(realtime edges [$], realtime first, realtime last);
    int count;
    count = 0;
    foreach (edges[i])
      if (edges[i] > first + 0.0005 && edges[i] < last + 0.0005)
        count++;
    return count;
  endfunction

  function automatic bit same_time(realtime first, realtime second);
    return first > second - 0.0005 && first < second + 0.0005;
  endfunction

  function automatic int edge_index(realtime edges [$], realtime at);
    foreach (edges[i])
      if (edges[i] > at - 0.0005 && edges[i] < at + 0.0005)
        return i;
    return -1;
  endfunction

  // Edge n of a periodic clock after a time, counted from 1
  function automatic realtime edge_after(realtime edges [$], realtime at, int n);
    real period;
    realtime last;
    int steps;
    period = edge_period(edges);
    last = edges[edges.size() - 1];
    steps = int'($floor((at - last) / period + 0.0005 / period)) + 1;
    return last + period * real'(steps + n - 1);
  endfunction

  // Middle of interval k between the edges of both clocks in a window, or 0 past the last
  function automatic realtime interval_middle(realtime first, realtime last, int k);
    realtime points [$];
    realtime moment;
    real period;
    points.push_back(first);
    period = edge_period(core_edges);
    for (moment = edge_after(core_edges, first, 1); moment < last + 0.0005; moment += period)
      points.push_back(moment);
    period = edge_period(fabric_edges);
    for (moment = edge_after(fabric_edges, first, 1); moment < last + 0.0005; moment += period)
      points.push_back(moment);
    points.sort();

    // Merge edges of the two clocks that fall together
    for (int i = points.size() - 1; i > 0; i--)
      if (points[i] - points[i - 1] < 0.002)
        points.delete(i);
    if (k + 1 >= points.size())
      return 0;
    return (points[k] + points[k + 1]) / 2.0;
  endfunction

  task automatic wait_quiet();
    wait_idle();
    while (u_slave.bursts.size() > 0 || axi_rvalid === 1'b1)
      @(posedge fabric_clk);
    wait_core(20);
  endtask

  task automatic sweep_configure();
    int taps [16][8];
    luma_taps(taps);
    send(coef_packet(0, taps));
    send(ref_packet(0, 2048, 256, 256, 34'h0040000));
    send(mode_packet(0, 0));
  endtask

  // One uni-predicted block in partition 0 on eight lines that no earlier probe read
  task automatic sweep_probe_block(int probe);
    send_window_block(0, 16 * (probe % 128), 16 * ((probe / 128) % 15), 0, 0, 0, 0, 0);
  endtask

  task automatic sweep_calibrate();
    bit fits [SWEEP_MAX_WRITE_CYCLES];
    longint last_mark;
    int shown_mark;
    int ar_mark;
    int r_mark;
    realtime last_time;
    int first_edge;
    int beat_cycles;
    int found;
    foreach (fits[d])
      fits[d] = d > 0;
    sweep_beat_cycles = -1;
    for (int probe = 0; probe < 8; probe++) begin
      wait_quiet();
      wait_core(1 + 3 * probe);
      last_mark = last_taken_count;
      shown_mark = ar_shown_times.size();
      ar_mark = ar_taken_times.size();
      r_mark = r_taken_times.size();
      sweep_probe_block(sweep_probe++);
      while (last_taken_count <= last_mark)
        @(posedge core_clk);
      last_time = last_taken_time;
      while (ar_shown_times.size() <= shown_mark)
        @(posedge fabric_clk);

      // Keep the write cycles after which the AR shows on the third fabric edge
      first_edge = edge_index(core_edges, last_time);
      foreach (fits[d])
        if (fits[d] && (first_edge < 0 || first_edge + d >= core_edges.size()
                        || edges_between(fabric_edges, core_edges[first_edge + d], ar_shown_times[shown_mark]) != 3))
          fits[d] = 0;

      // Count the fabric cycles from the AR to its first beat
      while (r_taken_times.size() <= r_mark)
        @(posedge fabric_clk);
      beat_cycles = edges_between(fabric_edges, ar_taken_times[ar_mark], r_taken_times[r_mark]);
      if (sweep_beat_cycles >= 0 && beat_cycles != sweep_beat_cycles)
        tb_fail($sformatf("reset_sweep: first beat %0d fabric cycles after its AR, against %0d before", beat_cycles,
                          sweep_beat_cycles));
      sweep_beat_cycles = beat_cycles;
    end
    wait_quiet();

    found = 0;
    foreach (fits[d])
      if (fits[d]) begin
        if (found == 0)
          sweep_write_cycles = d;
        found++;
      end
    if (found != 1)
      tb_fail($sformatf("reset_sweep: %0d write cycles fit every calibration probe, not one", found));
    $display("reset_sweep: request written %0d core cycles after the last command beat, beat %0d fabric cycles after AR",
             sweep_write_cycles, sweep_beat_cycles);
  endtask

  // Start one reset in a chosen interval of the crossing, and report done once the window has no such interval
  task automatic sweep_step(bit fill, int kind, int interval, output bit done);
    string names [3] = '{"core", "fabric", "both"};
    string crossing;
    string outcome;
    longint last_mark;
    longint open_mark;
    int shown_mark;
    int ar_mark;
    int r_mark;
    realtime write_time;
    realtime take_time;
    realtime start;
    realtime release_time;
    real period;
    real fabric_period_measured;
    int probe;
    int open_edges;

    wait_quiet();
    wait_core(1 + kind + 3 * interval);
    period = edge_period(core_edges);
    fabric_period_measured = edge_period(fabric_edges);
    last_mark = last_taken_count;
    shown_mark = ar_shown_times.size();
    ar_mark = ar_taken_times.size();
    r_mark = r_taken_times.size();
    crossing = fill ? "fill beat" : "request";
    probe = sweep_probe++;
    sweep_probe_block(probe);
    while (last_taken_count <= last_mark)
      @(posedge core_clk);

    // Find the write and the take of this transfer
    if (!fill) begin
      write_time = last_taken_time + period * real'(sweep_write_cycles);
      take_time = edge_after(fabric_edges, write_time, 3);
    end else begin
      while (ar_taken_times.size() <= ar_mark)
        @(posedge fabric_clk);
      write_time = ar_taken_times[ar_mark] + fabric_period_measured * real'(sweep_beat_cycles + 1);
      take_time = edge_after(core_edges, write_time, 3);
    end
    start = interval_middle(write_time - period * real'(SWEEP_LEAD_CYCLES), take_time, interval);
    done = start == 0;
    if (done) begin
      wait_quiet();
      return;
    end

    // Reset in the chosen cycle
    if (start < $realtime)
      tb_fail($sformatf("reset_sweep: reset start %0.3f ns already past", start));
    else
      #((start - $realtime) * 1ns);
    open_mark = cmd_open_count;
    case (kind)
      SWEEP_CORE: core_reset_pulse(20.0);
      SWEEP_FABRIC: fabric_reset_pulse(20.0);
      SWEEP_BOTH: fork
        core_reset_pulse(20.0);
        fabric_reset_pulse(20.0);
      join
    endcase
    release_time = $realtime;
    sweep_steps++;
    if (fill)
      outcome = r_taken_times.size() > r_mark ? "beat taken at the port" : "beat dropped before the port";
    else
      outcome = ar_shown_times.size() > shown_mark ? "AR shown" : "no AR shown";
    $display("reset_sweep: %s reset at %t, %0.3f ns from the %s write, take at %0.3f ns, %s", names[kind], start,
             start - write_time, crossing, take_time - write_time, outcome);

    // A transfer that the reset did not stop must have kept its calibrated cycles
    if (!fill && ar_shown_times.size() > shown_mark && !same_time(ar_shown_times[shown_mark], take_time))
      tb_fail($sformatf("reset_sweep: AR shown after the edge at %0.3f ns, not at the calibrated take",
                        ar_shown_times[shown_mark]));
    if (fill && r_taken_times.size() > r_mark
        && !same_time(r_taken_times[r_mark], write_time - fabric_period_measured))
      tb_fail($sformatf("reset_sweep: first beat taken at %0.3f ns, not at the calibrated edge",
                        r_taken_times[r_mark]));

    // Access in the first cycle after release
    if (kind == SWEEP_FABRIC) begin
      send_window_block(1, 16 * (probe % 128), 16 * ((probe / 128) % 15), 0, 0, 0, 0, 0);
      repeat (FABRIC_OPEN_AFTER) @(posedge fabric_clk);
      #(1ps);
      if (axi_rready !== 1'b1)
        tb_fail("reset_sweep: axi_rready low in the first fabric cycle after release");
    end else begin
      while (cmd_open_count <= open_mark)
        @(posedge core_clk);
      if (!cmd_open_taken)
        tb_fail("reset_sweep: held command not taken in the first core cycle after release");
      open_edges = edges_between(core_edges, release_time, cmd_open_time);
      if (sweep_core_open_cycles < 0)
        sweep_core_open_cycles = open_edges;
      else if (open_edges != sweep_core_open_cycles)
        tb_fail($sformatf("reset_sweep: cmd_ready rose %0d core edges after release, against %0d before", open_edges,
                          sweep_core_open_cycles));
    end

    // Send the probe again after a core reset, which lost it
    wait_quiet();
    if (kind != SWEEP_FABRIC) begin
      sweep_configure();
      sweep_probe_block(probe);
      wait_quiet();
    end
  endtask

  task automatic reset_sweep();
    bit done;
    sweep_configure();
    wait_quiet();
    sweep_calibrate();
    for (int fill = 0; fill < 2; fill++)
      for (int kind = 0; kind < 3; kind++) begin
        done = 0;
        for (int interval = 0; !done; interval++)
          sweep_step(fill[0], kind, interval, done);
      end
    $display("reset_sweep: %0d resets, held command taken %0d core edges after the core pin rose", sweep_steps,
             sweep_core_open_cycles);
  endtask

  // Status reads swept across the fetch of an error line
  // Step n sends a status read 3n core cycles after a block whose window holds an error line, and a block on another
  // error line straight behind the read, then two more reads. Whatever the read's arrival against the first block's
  // fetch, it must report that error alone, the second read the other one, and the third none. The AXI slave
  // answers after 24 fabric cycles without stalls, so the first block takes about 140 cycles to its answer and the
  // last steps find the design idle.
  localparam int SWEEP_READ_STEPS = 64;
  localparam int SWEEP_READ_STRIDE = 3;

  task automatic status_sweep();
    bit [33:0] base;
    bit [33:0] first_line;
    bit [33:0] second_line;
    int reports;
    base = 34'h0160000;
    first_line = base + 34'(16 * 2 + 3);
    second_line = base + 34'(16 * 5 + 10);
    wait_idle();
    if (file_expected.size() != 0)
      tb_fail($sformatf("%0d beats of the case file never came", file_expected.size()));
    case_run = 0;
    cmd_gap_pct = 0;
    pred_stall_pct = 0;
    axi_latency = 24;
    axi_jitter = 0;
    ar_stall_pct = 0;
    r_stall_pct = 0;
    reports = flag_reports;
    $display("status sweep: reads sent 0 to %0d core cycles after a block on an error line",
             (SWEEP_READ_STEPS - 1) * SWEEP_READ_STRIDE);
    for (int step = 0; step < SWEEP_READ_STEPS; step++) begin
      error_lines[first_line] = (step % 2 == 0) ? 2'b10 : 2'b11;
      error_lines[second_line] = (step % 2 == 0) ? 2'b11 : 2'b10;

      // Clear the caches, so that both lines are fetched again
      send(ref_packet(0, 128, 64, 16, base));
      wait_idle();

      // Tiles 2..4 and 1..4 hold the first line, tiles 8..10 and 3..6 the second
      send_block(3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0);
      wait_queue(0);
      while (cmd_valid)
        @(posedge core_clk);
      wait_core(step * SWEEP_READ_STRIDE);
      send(status_packet());
      send_block(9, 2, 20, 10, 0, 0, 0, 0, 0, 0, 1, 1, 0);
      send(status_packet());
      send(status_packet());
      wait_idle();
    end
    $display("status sweep: %0d steps, %0d reads reported an error", SWEEP_READ_STEPS, flag_reports - reports);
    if (flag_reports - reports != 2 * SWEEP_READ_STEPS)
      tb_fail($sformatf("status sweep: %0d reads reported an error, %0d expected", flag_reports - reports,
                        2 * SWEEP_READ_STEPS));
  endtask

  // End of run
  task automatic finish_run();
    for (int opcode = 0; opcode < 16; opcode++)
      for (int status = 0; status < 16; status++)
        if (status_seen[opcode][status] > 0)
          $display("answers with opcode %0d status %0d: %0d", opcode, status, status_seen[opcode][status]);
    $display("outputs: %0d beats, %0d answers, %0d blocks; AXI: %0d bursts, %0d beats, %0d outstanding at most",
             beats_out, answers_out, blocks_out, u_slave.ar_count, u_slave.r_beats, u_slave.max_outstanding);
    $display("reset checks: %0d core and %0d fabric edges with closed ports", u_protocol.core_closed_edges,
             u_protocol.fabric_closed_edges);
    $display("read error flag: %0d error beats, %0d status reads, %0d report an error", error_beats, status_reads_out,
             flag_reports);
    if (error_events.size() > 0)
      tb_fail($sformatf("%0d error beats after the last status read, never reported", error_events.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Test sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns", test_name, seed, core_period,
             fabric_period);
    case (test_name)
      "workload": begin
        pred_stall_pct = 0;
        cmd_gap_pct = 0;
        ar_stall_pct = 0;
        r_stall_pct = 0;
        axi_jitter = 8;
      end
      "l2_hits", "l1_lru", "queued_read": begin
        pred_stall_pct = 0;
        cmd_gap_pct = 5;
        limit_us = 200.0;
      end
      "random": begin
        pred_stall_pct = 30;
        cmd_gap_pct = 20;
        status_read_pct = 6;
        read_error_from_model = 0;
      end
      "axi_errors", "directed": check_error_refetch = 1;
      "reset_sweep": begin
        cmd_gap_pct = 0;
        axi_latency = 24;
        axi_jitter = 0;
        ar_stall_pct = 0;
        r_stall_pct = 0;
      end
      default: begin
      end
    endcase

    // Let a run take another AXI latency for diagnosis
    void'($value$plusargs("axi_latency=%d", axi_latency));

    // Reset both domains at power-up
    #(25.3ns);
    fabric_rst_n = 1'b1;
    #(0.8ns);
    core_rst_n = 1'b1;
    wait_idle();
    $display("reset released, first status read answered at cycle %0d", core_cycle);

    case (test_name)
      "directed": begin
        run_case(test_name);
        status_sweep();
        run_case("weights");
      end
      "edges", "axi_errors", "weights": run_case(test_name);
      "random": begin
        random_error_lines(24);
        configure();
        random_traffic(200, 160, 1);
        send(status_packet());
      end
      "l2_hits": l2_hits();
      "l1_lru": l1_lru();
      "queued_read": queued_read();
      "fifo_full": fifo_full();
      "core_reset": core_resets();
      "fabric_reset": fabric_resets();
      "both_resets": both_resets();
      "reset_sweep": reset_sweep();
      "workload": workload();
      default: tb_fail({"unknown test ", test_name});
    endcase
    wait_idle();
    wait_core(300);

    // Check nothing left on AXI
    if (u_slave.bursts.size() != 0)
      tb_fail($sformatf("%0d AXI bursts still outstanding at the end", u_slave.bursts.size()));
    if (case_run && file_expected.size() != 0)
      tb_fail($sformatf("%0d beats of the case file never came", file_expected.size()));

    if (test_name == "workload") begin
      longint cycles;
      longint fabric_cycles;
      cycles = window_end_cycle - window_start_cycle;
      fabric_cycles = longint'((window_end_time - window_start_time) / (fabric_period * 1ns));
      if (cycles <= 0)
        tb_fail("workload window is empty");
      else begin
        $display("workload: %0d samples in %0d core cycles after the first CTU, %0d bytes read per 100 samples",
                 window_samples, cycles, (window_end_beats - window_start_beats) * 1600 / window_samples);
        $display("FIGURE interp_samples_per_kcycle %0d", window_samples * 1000 / cycles);
        $display("FIGURE axi_read_utilization_pct %0d", (window_end_beats - window_start_beats) * 100 / fabric_cycles);
        $display("FIGURE cycles %0d", cycles);
      end
    end
    finish_run();
  end

endmodule
