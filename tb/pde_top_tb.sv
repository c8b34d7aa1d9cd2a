// Top-level testbench of the pedestrian detection engine

`timescale 1ns/1ps

module pde_top_tb;

  localparam int STIM_DEPTH = 160000;
  localparam int EXPECT_DEPTH = 16384;
  localparam logic [7:0] ENGINE_NODE = 8'h21;
  localparam logic [31:0] ID_VALUE = 32'h5044_4501;

  // Stimulus operations, as model/gen_cases.py writes them
  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_MARK = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_CUT = 8'h05;
  localparam logic [7:0] OP_JOIN = 8'h06;
  localparam logic [7:0] OP_RING = 8'h07;
  localparam logic [7:0] OP_PULSE = 8'h08;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int FLAG_ANY_BUSY = 1;
  localparam int FLAG_ASYNC = 2;

  localparam int PULSE_FIRST = 1;
  localparam int PULSE_LAST = 2;

  localparam int MARK_GAPS = 1;
  localparam int MARK_STALLS = 2;
  localparam int MARK_HOLD_READY = 3;
  localparam int MARK_RELEASE_READY = 4;
  localparam int MARK_MEASURE = 5;
  localparam int MARK_FIGURES = 6;
  localparam int MARK_IDLE = 7;
  localparam int MARK_WINDOWS = 8;
  localparam int MARK_LEVEL_CYCLES = 9;

  localparam int RING_RESET = 1;
  localparam int RING_RESET_IN_WRITE = 2;
  localparam int RING_RESET_THEN_REQUEST = 3;
  localparam int RING_PROTOCOL = 4;
  localparam int RING_NOISE = 5;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_DETECTIONS = 8'h03;
  localparam logic [7:0] REG_T1_NEXT = 8'h10;
  localparam logic [7:0] REG_T2_NEXT = 8'h1F;
  localparam logic [7:0] REG_T1 = 8'h20;
  localparam logic [7:0] REG_T2 = 8'h2F;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] pix_tdata = '0;
  logic [1:0]  pix_tuser = '0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  wire         pix_tready;
  wire  [63:0] det_tdata;
  wire         det_tlast;
  wire         det_tvalid;
  logic        det_tready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_sop;
  logic        scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  wire  [32:0] scan_out;

  pde_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "smoke";
  real   period_ns = 0.941;
  int    seed = 1;
  int    errors = 0;
  longint cycle = 0;
  longint last_activity = 0;

  // Clocks, with the core period split exactly into two half periods in ps
  real     drive_ns = 0.235;
  realtime core_edge_time = 0;

  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = $floor(period_ns * 250.0) / 1000.0;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - low_ns) core_clk = 1'b1;
      #(low_ns) core_clk = 1'b0;
    end
  end

  initial forever #5.0 ring_clk = ~ring_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
  end

  // Inputs change a quarter period after a rising edge and are sampled at the falling edge, so that
  // no input changes in the same time step as a clock edge, whatever order the simulator picks
  task automatic core_step();
    @(posedge core_clk);
    #(drive_ns);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #2.0;
  endtask

  // Move to a point 10% to 40% into a core cycle
  task automatic core_safe_time();
    realtime phase;
    phase = $realtime - core_edge_time;
    if (phase < 0.1 * period_ns)
      #(0.1 * period_ns - phase);
    else if (phase > 0.4 * period_ns)
      #(1.1 * period_ns - phase);
  endtask

  // Error reporting
  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: %0d ns cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic fatal(input string message);
    fail(message);
    $display("bench: %0d errors in %s", errors, test_name);
    $display("BENCH FAIL");
    $finish(0);
    #1;
  endtask

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("kind %0d level %0d x %0d y %0d score %0d (%016h)", record[63:61], record[60:56],
                     record[55:44], record[43:32], $signed(record[31:0]), record);
  endfunction

  // Port samples, taken at the falling edge so that they hold the values that the next rising edge sees
  logic        pix_hs;
  logic        det_hs;
  logic        det_valid_s;
  logic [63:0] det_data_s;
  logic        det_last_s;
  logic        pix_ready_s;
  logic        pix_ready_level;
  logic        det_valid_level;
  logic        core_reset_s;

  task automatic sample_core_ports();
    pix_hs = pix_tvalid && (pix_tready === 1'b1);
    det_valid_s = (det_tvalid === 1'b1);
    det_hs = det_valid_s && det_tready;
    det_data_s = det_tdata;
    det_last_s = det_tlast;
    pix_ready_s = (pix_tready === 1'b1);
    pix_ready_level = pix_tready;
    det_valid_level = det_tvalid;
    core_reset_s = (core_rst_n !== 1'b1);
  endtask

  // Take the first sample before the first rising edge, which no falling edge precedes
  initial begin
    #0.1;
    sample_core_ports();
  end

  always @(negedge core_clk)
    sample_core_ports();

  // Vectors
  logic [79:0] stim [STIM_DEPTH];
  logic [71:0] expect_mem [EXPECT_DEPTH];
  int expect_count = 0;

  string case_folder = "tests/cases";

  task automatic load_vectors();
    string path;
    void'($value$plusargs("cases=%s", case_folder));
    path = $sformatf("%s/%s.stim.hex", case_folder, test_name);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {8'hFF, 72'h0};
    $readmemh(path, stim);
    if (stim[0] === 80'hx || stim[0][79:72] == 8'hFF)
      fatal($sformatf("no stimulus in %s", path));
    path = $sformatf("%s/%s.exp.hex", case_folder, test_name);
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {8'hFF, 64'h0};
    $readmemh(path, expect_mem);
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][71:64] != 8'hFF)
      expect_count++;
    if (expect_count == 0)
      fatal($sformatf("no expected records in %s", path));
    $display("bench: %s with %0d expected records", test_name, expect_count);
  endtask

  // Expected records, one level at a time: each slice's detections as a sequence, the slices as a set
  int expect_next = 0;
  bit level_open = 1'b0;
  int level_end_index = 0;
  logic [63:0] slice_queue [8][$];
  int levels_done = 0;
  int detections_seen = 0;
  longint last_record_cycle = 0;
  realtime last_record_time = 0;

  // Recorded schedules of the levels whose headers were taken, each counted from its header or the
  // previous end-of-level record, whichever is later, since the top takes a header ahead of time
  bit     schedule_pending = 1'b0;
  longint schedule_next = 0;
  longint schedule_expected [$];
  longint schedule_header [$];
  logic [4:0] schedule_level [$];
  longint previous_end_cycle = 0;

  task automatic open_level();
    int index;
    if (level_open || expect_next >= expect_count)
      return;
    index = expect_next;
    while (index < expect_count && expect_mem[index][69:68] != 2'b10) begin
      slice_queue[expect_mem[index][66:64]].push_back(expect_mem[index][63:0]);
      index++;
    end
    level_end_index = index;
    level_open = 1'b1;
  endtask

  task automatic check_record(input logic [63:0] record, input logic last);
    logic [71:0] end_line;
    bit matched;
    open_level();
    if (!level_open) begin
      fail($sformatf("record beyond the expected ones: %s", record_text(record)));
      return;
    end
    last_record_cycle = cycle;
    last_record_time = $realtime;
    if (record[63:61] == 3'd1) begin
      matched = 1'b0;
      for (int s = 0; s < 8 && !matched; s++)
        if (slice_queue[s].size() > 0 && slice_queue[s][0] == record) begin
          void'(slice_queue[s].pop_front());
          matched = 1'b1;
        end
      detections_seen++;
      if (last)
        fail($sformatf("det_tlast high on a detection: %s", record_text(record)));
      // A wrong score at a slice's head, a record out of order, or one that nobody expects
      for (int s = 0; s < 8 && !matched; s++)
        if (slice_queue[s].size() > 0 && slice_queue[s][0][63:32] == record[63:32]) begin
          fail($sformatf("wrong score: %s, expected %s", record_text(record), record_text(slice_queue[s][0])));
          void'(slice_queue[s].pop_front());
          matched = 1'b1;
        end
      for (int s = 0; s < 8 && !matched; s++)
        for (int i = 1; i < slice_queue[s].size() && !matched; i++)
          if (slice_queue[s][i] == record) begin
            fail($sformatf("out of order: %s came before %0d earlier records of its slice, first %s", record_text(record),
                           i, record_text(slice_queue[s][0])));
            slice_queue[s].delete(i);
            matched = 1'b1;
          end
      if (!matched) begin
        fail($sformatf("unexpected detection %s", record_text(record)));
        for (int s = 0; s < 8; s++)
          if (slice_queue[s].size() > 0)
            $display("       slice %0d expects next %s", s, record_text(slice_queue[s][0]));
      end
    end else begin
      end_line = expect_mem[level_end_index];
      for (int s = 0; s < 8; s++)
        if (slice_queue[s].size() > 0) begin
          fail($sformatf("end of level %0d with %0d detections of slice %0d missing, first %s", record[60:56],
                         slice_queue[s].size(), s, record_text(slice_queue[s][0])));
          slice_queue[s].delete();
        end
      if (record != end_line[63:0] || last != end_line[64])
        fail($sformatf("end-of-level record %s tlast %0d, expected %s tlast %0d", record_text(record), last,
                       record_text(end_line[63:0]), end_line[64]));
      levels_done++;
      $display("bench: %0d ns level %0d ended, %0d levels, %0d detections so far", $time, record[60:56],
               levels_done, detections_seen);
      if (schedule_level.size() > 0 && schedule_level[0] == record[60:56]) begin
        longint start;
        longint expected;
        void'(schedule_level.pop_front());
        start = schedule_header.pop_front();
        expected = schedule_expected.pop_front();
        if (previous_end_cycle > start)
          start = previous_end_cycle;
        $display("bench: level %0d took %0d cycles, the recorded schedule %0d", record[60:56], cycle - start, expected);
        if (cycle - start != expected)
          fail($sformatf("level %0d took %0d cycles instead of the recorded %0d", record[60:56], cycle - start,
                         expected));
      end
      previous_end_cycle = cycle;
      expect_next = level_end_index + 1;
      level_open = 1'b0;
    end
  endtask

  // Drop the expected records of a level that a core reset cut
  task automatic discard_cut_levels();
    int left;
    schedule_expected.delete();
    schedule_header.delete();
    schedule_level.delete();
    open_level();
    if (level_open && expect_mem[level_end_index][70]) begin
      left = 0;
      for (int s = 0; s < 8; s++)
        left += slice_queue[s].size();
      $display("bench: %0d ns the reset cut a level after %0d of its %0d detections", $time,
               level_end_index - expect_next - left, level_end_index - expect_next);
      for (int s = 0; s < 8; s++)
        slice_queue[s].delete();
      expect_next = level_end_index + 1;
      level_open = 1'b0;
    end
    while (expect_next < expect_count && expect_mem[expect_next][70])
      expect_next++;
  endtask

  // Core reset window
  // A reset passes two synchroniser flip-flops and then clears the registered pix_tready and det_tvalid, so a rising
  // edge k must see both low exactly when edge k - 3 sampled core_rst_n low. The logic behind the ports is in reset at
  // those same edges. The first three edges of a reset are therefore excused, and the window ends three edges after
  // core_rst_n rises.
  localparam int WINDOW_DELAY = 3;

  bit     in_core_reset = 1'b0;
  bit     core_window = 1'b0;
  bit     core_reset_taken = 1'b0;
  logic [WINDOW_DELAY:1] core_reset_history = '0;
  int     core_low_edges = 0;
  int     core_high_edges = WINDOW_DELAY + 1;
  int     core_resets_seen = 0;
  int     window_ready_edges = 0;
  int     window_valid_edges = 0;
  int     early_ready_edges = 0;
  int     early_valid_edges = 0;
  int     power_up_records = 0;
  bit     ready_flagged = 1'b0;
  bit     valid_flagged = 1'b0;
  int     detections_since_reset = 0;

  function automatic string core_edge_text();
    if (core_high_edges == 0)
      return $sformatf("edge %0d with core_rst_n low", core_low_edges);
    return $sformatf("edge %0d after core_rst_n rose", core_high_edges);
  endfunction

  task automatic check_core_window();
    // Count the edges of the raw reset
    if (core_reset_s) begin
      if (core_high_edges > 0) begin
        core_low_edges = 0;
        core_resets_seen++;
        ready_flagged = 1'b0;
        valid_flagged = 1'b0;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges <= WINDOW_DELAY) begin
      core_high_edges++;
    end

    // Delay the raw reset by the synchroniser and the port register
    core_window = core_reset_history[WINDOW_DELAY];
    core_reset_history = {core_reset_history[WINDOW_DELAY - 1:1], core_reset_s};
    if (core_window)
      core_reset_taken = 1'b1;

    // Count the excused edges with the ports high
    if (!core_window) begin
      if (core_reset_s && core_resets_seen > 1) begin
        early_ready_edges += (pix_ready_level === 1'b1);
        early_valid_edges += (det_valid_level === 1'b1);
      end
      return;
    end

    // Hold the ports low inside the window
    detections_since_reset = 0;
    if (pix_ready_level !== 1'b0) begin
      window_ready_edges++;
      if (!ready_flagged)
        fail($sformatf("pix_tready %b at %s (core reset %0d)", pix_ready_level, core_edge_text(), core_resets_seen));
      ready_flagged = 1'b1;
    end
    if (det_valid_level !== 1'b0) begin
      window_valid_edges++;
      if (!valid_flagged)
        fail($sformatf("det_tvalid %b at %s (core reset %0d), record %s", det_valid_level, core_edge_text(),
                       core_resets_seen, record_text(det_data_s)));
      valid_flagged = 1'b1;
    end
  endtask

  // Detection monitor, with AXI4-Stream hold checks
  // A record taken before the first reset has reached the ports comes from the power-up state and is not compared
  // with the model. One taken in the first edges of a later reset left before the reset and is compared.
  logic        det_held = 1'b0;
  logic [63:0] det_held_data;
  logic        det_held_last;

  always @(posedge core_clk) begin
    check_core_window();
    if (det_hs && !core_window && !core_reset_taken) begin
      power_up_records++;
    end else if (det_hs && !core_window) begin
      last_activity = cycle;
      if (det_data_s[63:61] == 3'd1)
        detections_since_reset++;
      check_record(det_data_s, det_last_s);
    end
    if (!core_rst_n || in_core_reset) begin
      det_held <= 1'b0;
    end else begin
      if (det_held && (!det_valid_s || det_data_s != det_held_data || det_last_s != det_held_last))
        fail($sformatf("record changed or withdrawn before det_tready: %s", record_text(det_held_data)));
      det_held <= det_valid_s && !det_tready;
      det_held_data <= det_data_s;
      det_held_last <= det_last_s;
    end
  end

  // det_tready: held high, random stalls, or held low
  int  stall_pct = 0;
  bit  hold_ready = 1'b0;

  initial forever begin
    core_step();
    if (hold_ready)
      det_tready = 1'b0;
    else if (stall_pct > 0)
      det_tready = ($urandom_range(99) >= stall_pct);
    else
      det_tready = 1'b1;
  end

  // Pixel stream
  int     gap_pct = 0;
  longint beats_taken = 0;
  longint measure_blocks = 0;
  longint measure_start_cycle = 0;
  realtime measure_start_time = 0;
  bit     measure_armed = 1'b0;

  task automatic send_beat(input logic [7:0] argument, input logic [63:0] data);
    core_safe_time();
    while (gap_pct > 0 && $urandom_range(99) < gap_pct) begin
      pix_tvalid = 1'b0;
      core_step();
    end
    pix_tvalid = 1'b1;
    pix_tdata = data;
    pix_tuser = argument[1:0];
    pix_tlast = argument[2];
    do
      core_step();
    while (!pix_hs);
    beats_taken++;
    last_activity = cycle;
    if (schedule_pending && argument[1:0] == 2'd1) begin
      schedule_pending = 1'b0;
      schedule_expected.push_back(schedule_next);
      schedule_header.push_back(cycle);
      schedule_level.push_back(data[36:32]);
    end
    if (measure_armed && argument[1:0] == 2'd0) begin
      measure_armed = 1'b0;
      measure_start_cycle = cycle;
      measure_start_time = $realtime;
    end
    pix_tvalid = 1'b0;
  endtask

  // Ring input, one packet at a time
  bit ring_in_busy = 1'b0;
  bit engine_busy = 1'b0;
  bit ring_discard = 1'b0;
  byte unsigned foreign_expected [$][$];
  byte unsigned response_queue [$][$];
  int responses_seen = 0;
  int foreign_seen = 0;

  task automatic ring_lock();
    while (ring_in_busy)
      @(posedge ring_clk);
    ring_in_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_in_busy = 1'b0;
  endtask

  // Send bytes from the next rising edge on, the first with sop, and leave one idle cycle
  task automatic ring_send(input byte unsigned bytes [$]);
    foreach (bytes[i]) begin
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_sop = (i == 0);
      ring_in_data = bytes[i];
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    ring_step();
  endtask

  // Send two packets with no idle cycle between them, so the second's start ends the first
  task automatic ring_send_joined(input byte unsigned first [$], input byte unsigned second [$]);
    byte unsigned bytes [$];
    int second_start;
    bytes = {first, second};
    second_start = first.size();
    foreach (bytes[i]) begin
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_sop = (i == 0 || i == second_start);
      ring_in_data = bytes[i];
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    ring_step();
  endtask

  task automatic send_foreign(input int length);
    byte unsigned bytes [$];
    byte unsigned node;
    do
      node = 8'($urandom_range(255));
    while (node == 8'h00 || node == ENGINE_NODE);
    bytes.push_back(node);
    for (int i = 1; i < length; i++)
      bytes.push_back(8'($urandom_range(255)));
    foreign_expected.push_back(bytes);
    ring_send(bytes);
  endtask

  // Ring output monitor
  byte unsigned out_packet [$];
  bit out_open = 1'b0;
  bit out_damaged = 1'b0;
  logic [WINDOW_DELAY:1] ring_reset_history = '0;
  int ring_low_edges = 0;
  int ring_high_edges = WINDOW_DELAY + 1;
  int ring_resets_seen = 0;
  int window_ring_edges = 0;
  int early_ring_edges = 0;
  bit ring_flagged = 1'b0;

  task automatic close_packet();
    byte unsigned expected [$];
    out_open = 1'b0;
    if (out_damaged || ring_discard) begin
      out_damaged = 1'b0;
      return;
    end
    if (out_packet[0] == 8'h00) begin
      response_queue.push_back(out_packet);
      responses_seen++;
    end else if (foreign_expected.size() == 0) begin
      fail($sformatf("foreign packet out of nowhere: %p", out_packet));
    end else begin
      expected = foreign_expected.pop_front();
      foreign_seen++;
      if (out_packet != expected)
        fail($sformatf("foreign packet damaged: sent %p, got %p", expected, out_packet));
    end
  endtask

  // Check ring_out_valid against the ring reset
  // A sample at a falling edge stands for the next rising edge. The ring node's output register is cleared through the
  // same two synchroniser stages as the core ports, so the window is the raw ring reset delayed by three edges.
  task automatic check_ring_window();
    string where;
    bit window;

    // Count the edges of the raw reset
    if (!ring_rst_n) begin
      if (ring_high_edges > 0) begin
        ring_low_edges = 0;
        ring_resets_seen++;
        ring_flagged = 1'b0;
      end
      ring_low_edges++;
      ring_high_edges = 0;
    end else if (ring_high_edges <= WINDOW_DELAY) begin
      ring_high_edges++;
    end

    // Delay the raw reset by the synchroniser and the output register
    window = ring_reset_history[WINDOW_DELAY];
    ring_reset_history = {ring_reset_history[WINDOW_DELAY - 1:1], !ring_rst_n};
    if (!window) begin
      if (!ring_rst_n && ring_resets_seen > 1)
        early_ring_edges += (ring_out_valid === 1'b1);
      return;
    end

    // Hold ring_out_valid low inside the window
    if (ring_out_valid !== 1'b0) begin
      window_ring_edges++;
      if (ring_high_edges == 0)
        where = $sformatf("edge %0d with ring_rst_n low", ring_low_edges);
      else
        where = $sformatf("edge %0d after ring_rst_n rose", ring_high_edges);
      if (!ring_flagged)
        fail($sformatf("ring_out_valid %b at %s (ring reset %0d)", ring_out_valid, where, ring_resets_seen));
      ring_flagged = 1'b1;
    end
  endtask

  initial begin
    #0.1;
    check_ring_window();
  end

  always @(negedge ring_clk) begin
    check_ring_window();
    if (!ring_rst_n && out_open)
      out_damaged = 1'b1;
    if (ring_out_valid === 1'b1) begin
      last_activity = cycle;
      if (ring_out_sop === 1'b1) begin
        if (out_open)
          close_packet();
        out_packet.delete();
        out_open = 1'b1;
        out_damaged = ring_discard;
      end else if (!out_open) begin
        if (!ring_discard && ring_rst_n)
          fail("ring byte without a packet start");
        out_damaged = 1'b1;
      end
      out_packet.push_back(ring_out_data);
    end else if (out_open) begin
      close_packet();
    end
  end

  // Engine requests: one at a time, answered by a response of eight bytes
  task automatic engine_request(input byte unsigned bytes [$], input int timeout_cycles,
                                output byte unsigned response [$], output bit answered);
    int waited;
    while (engine_busy)
      @(posedge ring_clk);
    engine_busy = 1'b1;
    response_queue.delete();
    ring_lock();
    ring_send(bytes);
    ring_unlock();
    waited = 0;
    while (response_queue.size() == 0 && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = response_queue.size() > 0;
    if (answered)
      response = response_queue.pop_front();
    engine_busy = 1'b0;
  endtask

  task automatic check_response(input byte unsigned response [$], input byte unsigned command, input byte unsigned address,
                                input int status, input logic [31:0] data, input logic [31:0] data_mask, input string what);
    logic [31:0] value;
    if (response.size() != 8) begin
      fail($sformatf("%s: response of %0d bytes %p", what, response.size(), response));
      return;
    end
    value = {response[7], response[6], response[5], response[4]};
    if (response[1] != (command | 8'h80) || response[2] != address)
      fail($sformatf("%s: response header %p", what, response));
    if (response[3] != status)
      fail($sformatf("%s: status %0d, expected %0d", what, response[3], status));
    else if ((value & data_mask) != (data & data_mask))
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, value, data, data_mask));
  endtask

  task automatic register_access(input bit write, input byte unsigned address, input logic [31:0] data,
                                 output int status, output logic [31:0] value);
    byte unsigned bytes [$];
    byte unsigned response [$];
    bit answered;
    bytes = write ? '{ENGINE_NODE, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]}
                  : '{ENGINE_NODE, 8'h02, address};
    engine_request(bytes, 400, response, answered);
    status = -1;
    value = 'x;
    if (!answered) begin
      fail($sformatf("no response to a %s of register %02h", write ? "write" : "read", address));
    end else if (response.size() != 8 || response[1] != (write ? 8'h81 : 8'h82) || response[2] != address) begin
      fail($sformatf("bad response %p to a %s of register %02h", response, write ? "write" : "read", address));
    end else begin
      status = response[3];
      value = {response[7], response[6], response[5], response[4]};
    end
  endtask

  task automatic read_expect(input byte unsigned address, input int status, input logic [31:0] data,
                             input logic [31:0] mask);
    int got_status;
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, got_status, value);
    if (got_status >= 0) begin
      if (got_status != status)
        fail($sformatf("read of register %02h: status %0d, expected %0d", address, got_status, status));
      else if ((value & mask) != (data & mask))
        fail($sformatf("read of register %02h: %08h, expected %08h (mask %08h)", address, value, data, mask));
    end
  endtask

  task automatic write_expect(input byte unsigned address, input logic [31:0] data, input int status);
    int got_status;
    logic [31:0] value;
    register_access(1'b1, address, data, got_status, value);
    if (got_status >= 0 && got_status != status)
      fail($sformatf("write of register %02h: status %0d, expected %0d", address, got_status, status));
    else if (got_status >= 0 && value != 0)
      fail($sformatf("write of register %02h: response data %08h, expected 0", address, value));
  endtask

  // Read back every register with a reset value
  // A register that the core reset does not clear shows up here on runs from random initial states.
  task automatic check_reset_values(input string after);
    $display("bench: %0d ns reading the registers after %s", $time, after);
    read_expect(REG_STATUS, 0, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_DETECTIONS, 0, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF);
    for (int r = 0; r < 15; r++) begin
      read_expect(REG_T1 + 8'(r), 0, 32'h8000_0000, 32'hFFFF_FFFF);
      read_expect(REG_T1_NEXT + 8'(r), 0, 32'h8000_0000, 32'hFFFF_FFFF);
    end
    read_expect(REG_T2, 0, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_T2_NEXT, 0, 32'h0, 32'hFFFF_FFFF);
  endtask

  // DETECTIONS must count exactly the detections since the last core reset
  // Records can leave while the read is on its way, so the value may lie between the counts at request and response.
  task automatic check_detection_count();
    int status;
    int low;
    logic [31:0] value;
    low = detections_since_reset;
    register_access(1'b0, REG_DETECTIONS, 0, status, value);
    if (status == 0 && (value < low || value > detections_since_reset))
      fail($sformatf("DETECTIONS reads %0d after the core reset, while %0d to %0d detections have left since", value,
                     low, detections_since_reset));
  endtask

  // Background foreign traffic
  bit noise_on = 1'b0;

  initial begin
    @(posedge ring_rst_n);
    forever begin
      if (noise_on && ring_rst_n) begin
        ring_lock();
        send_foreign($urandom_range(12, 1));
        ring_unlock();
        repeat ($urandom_range(40, 2)) @(posedge ring_clk);
      end else begin
        @(posedge ring_clk);
      end
    end
  end

  // Ring resets
  task automatic ring_reset_pulse(input int hold_cycles, input int request_offset);
    // Assert in mid-traffic at a random point of the cycle, then hold the input quiet
    ring_step();
    #($urandom_range(250, 0) / 100.0);
    ring_rst_n = 1'b0;
    ring_discard = 1'b1;
    ring_lock();
    repeat (hold_cycles) ring_step();
    foreign_expected.delete();
    response_queue.delete();
    ring_rst_n = 1'b1;
    ring_discard = 1'b0;
    if (request_offset >= 0) begin
      // Offer a read of ID so that its first byte is taken at rising edge request_offset + 1
      byte unsigned response [$];
      bit answered;
      if (request_offset == 0) begin
        #1.0;
        ring_in_valid = 1'b1;
        ring_in_sop = 1'b1;
        ring_in_data = ENGINE_NODE;
        ring_step();
        ring_in_sop = 1'b0;
        ring_in_data = 8'h02;
        ring_step();
        ring_in_data = REG_ID;
        ring_step();
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        ring_step();
      end else begin
        repeat (request_offset - 1) ring_step();
        ring_send('{ENGINE_NODE, 8'h02, REG_ID});
      end
      ring_unlock();
      repeat (300) begin
        if (response_queue.size() == 0)
          @(posedge ring_clk);
      end
      if (response_queue.size() == 0) begin
        fail($sformatf("no response to a read offered %0d ring cycles after the ring reset", request_offset));
      end else begin
        response = response_queue.pop_front();
        check_response(response, 8'h02, REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF,
                       $sformatf("read %0d cycles after the ring reset", request_offset));
      end
      $display("bench: %0d ns ring reset, read offered in ring cycle %0d after release", $time, request_offset + 1);
    end else begin
      ring_unlock();
      $display("bench: %0d ns ring reset in mid-traffic", $time);
    end
  endtask

  // A ring reset while a write is in flight leaves the old or the new value, never anything else
  task automatic ring_reset_in_write(input byte unsigned address, input logic [31:0] data);
    int status;
    logic [31:0] old_value;
    logic [31:0] value;
    register_access(1'b0, address, 0, status, old_value);
    for (int delay = 0; delay < 8; delay++) begin
      while (engine_busy)
        @(posedge ring_clk);
      engine_busy = 1'b1;
      ring_lock();
      ring_send('{ENGINE_NODE, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]});
      ring_unlock();
      repeat (delay) @(posedge ring_clk);
      engine_busy = 1'b0;
      ring_reset_pulse(5, -1);
      register_access(1'b0, address, 0, status, value);
      if (status == 0 && value != old_value && value != data)
        fail($sformatf("ring reset %0d cycles after a write left %08h in register %02h (old %08h, new %08h)",
                       delay, value, address, old_value, data));
      write_expect(address, old_value, 0);
      read_expect(address, 0, old_value, 32'hFFFF_FFFF);
    end
    $display("bench: %0d ns ring resets against a write in flight done", $time);
  endtask

  // Status, command and framing of engine packets, leaving every register as it was
  task automatic ring_protocol();
    byte unsigned response [$];
    bit answered;
    int status;
    logic [31:0] value;
    logic [31:0] saved;
    byte unsigned bad_addresses [] = '{8'h05, 8'h0F, 8'h30, 8'h80, 8'hFF};
    byte unsigned read_only [] = '{REG_ID, REG_STATUS, REG_DETECTIONS, REG_T1, REG_T2};
    byte unsigned bad_commands [] = '{8'h00, 8'h03, 8'h7F, 8'h81};

    read_expect(REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF);
    foreach (bad_addresses[i]) begin
      read_expect(bad_addresses[i], 2, 0, 32'hFFFF_FFFF);
      write_expect(bad_addresses[i], 32'h1234_5678, 2);
    end
    register_access(1'b0, REG_T2_NEXT, 0, status, saved);
    foreach (read_only[i]) begin
      register_access(1'b0, read_only[i], 0, status, value);
      write_expect(read_only[i], ~value, 2);
    end
    read_expect(REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF);

    // Unknown commands
    foreach (bad_commands[i]) begin
      engine_request('{ENGINE_NODE, bad_commands[i], REG_T2_NEXT, 8'h11, 8'h22, 8'h33, 8'h44}, 400, response, answered);
      if (!answered)
        fail($sformatf("no response to command %02h", bad_commands[i]));
      else
        check_response(response, bad_commands[i], REG_T2_NEXT, 3, 0, 32'hFFFF_FFFF, $sformatf("command %02h", bad_commands[i]));
    end

    // Packets that end early, at every length; missing command and address bytes read as zero
    for (int length = 1; length < 7; length++) begin
      byte unsigned bytes [$];
      bytes = '{ENGINE_NODE, 8'h01, REG_T2_NEXT, 8'hAA, 8'hBB, 8'hCC};
      bytes = bytes[0:length - 1];
      engine_request(bytes, 400, response, answered);
      if (!answered)
        fail($sformatf("no response to a write of %0d bytes", length));
      else
        check_response(response, length > 1 ? 8'h01 : 8'h00, length > 2 ? REG_T2_NEXT : 8'h00, 3, 0, 32'hFFFF_FFFF,
                       $sformatf("write of %0d bytes", length));
    end
    engine_request('{ENGINE_NODE, 8'h02}, 400, response, answered);
    if (!answered)
      fail("no response to a read of two bytes");
    else
      check_response(response, 8'h02, 8'h00, 3, 0, 32'hFFFF_FFFF, "read of two bytes");
    read_expect(REG_T2_NEXT, 0, saved, 32'hFFFF_FFFF);

    // A write cut by the start of a foreign packet, and one cut by a second request, which is dropped
    for (int cut = 0; cut < 2; cut++) begin
      byte unsigned follower [$];
      while (engine_busy)
        @(posedge ring_clk);
      engine_busy = 1'b1;
      response_queue.delete();
      ring_lock();
      if (cut == 0) begin
        follower = '{8'h5A, 8'h01, 8'h02, 8'h03};
        foreign_expected.push_back(follower);
      end else begin
        follower = '{ENGINE_NODE, 8'h02, REG_ID};
      end
      ring_send_joined('{ENGINE_NODE, 8'h01, REG_T2_NEXT, 8'h11, 8'h22}, follower);
      ring_unlock();
      repeat (300) @(posedge ring_clk);
      if (response_queue.size() != 1)
        fail($sformatf("a write cut by %s gave %0d responses, expected 1", cut ? "a request" : "a foreign packet",
                       response_queue.size()));
      else
        check_response(response_queue.pop_front(), 8'h01, REG_T2_NEXT, 3, 0, 32'hFFFF_FFFF,
                       cut ? "write cut by a request" : "write cut by a foreign packet");
      response_queue.delete();
      engine_busy = 1'b0;
    end
    read_expect(REG_T2_NEXT, 0, saved, 32'hFFFF_FFFF);

    // A second request before the first is answered is dropped
    while (engine_busy)
      @(posedge ring_clk);
    engine_busy = 1'b1;
    response_queue.delete();
    ring_lock();
    ring_send('{ENGINE_NODE, 8'h02, REG_ID});
    @(posedge ring_clk);
    ring_send('{ENGINE_NODE, 8'h01, REG_T2_NEXT, 8'h01, 8'h02, 8'h03, 8'h04});
    ring_unlock();
    repeat (300) @(posedge ring_clk);
    if (response_queue.size() != 1)
      fail($sformatf("two requests in a row gave %0d responses, expected 1", response_queue.size()));
    else
      check_response(response_queue.pop_front(), 8'h02, REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF, "first of two requests");
    response_queue.delete();
    engine_busy = 1'b0;
    read_expect(REG_T2_NEXT, 0, saved, 32'hFFFF_FFFF);

    // Foreign packets right behind a read, at every spacing over the response
    for (int gap = 0; gap < 14; gap++) begin
      // The packet helper already leaves one idle cycle after the read
      while (engine_busy)
        @(posedge ring_clk);
      engine_busy = 1'b1;
      response_queue.delete();
      ring_lock();
      ring_send('{ENGINE_NODE, 8'h02, REG_ID});
      repeat (gap) @(posedge ring_clk);
      send_foreign(gap % 2 == 0 ? 8 : 3 + gap);
      ring_unlock();
      repeat (200) begin
        if (response_queue.size() == 0)
          @(posedge ring_clk);
      end
      if (response_queue.size() == 0)
        fail($sformatf("no response to a read followed by a foreign packet after %0d cycles", gap));
      else
        check_response(response_queue.pop_front(), 8'h02, REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF,
                       $sformatf("read followed by a foreign packet after %0d cycles", gap));
      engine_busy = 1'b0;
    end

    // A write and read back of a next-threshold register, then restore it
    write_expect(REG_T2_NEXT, 32'hA5A5_0001, 0);
    read_expect(REG_T2_NEXT, 0, 32'hA5A5_0001, 32'hFFFF_FFFF);
    write_expect(REG_T2_NEXT, saved, 0);
    read_expect(REG_T2_NEXT, 0, saved, 32'hFFFF_FFFF);
    $display("bench: %0d ns ring protocol checks done", $time);
  endtask

  // Ring operations from the stimulus, in order
  logic [79:0] ring_ops [$];
  int ring_ops_done = 0;
  int ring_ops_queued = 0;
  bit ring_op_running = 1'b0;

  task automatic ring_operation(input logic [79:0] line);
    logic [7:0] op;
    logic [7:0] argument;
    logic [63:0] data;
    logic [31:0] mask;
    op = line[79:72];
    argument = line[71:64];
    data = line[63:0];
    case (op)
      OP_WRITE: write_expect(argument, data[31:0], data[39:32]);
      OP_READ: begin
        mask = 32'hFFFF_FFFF;
        if (data[56 + 0])
          mask[7:0] = 8'h00;
        read_expect(argument, data[39:32], data[31:0], mask);
      end
      OP_RING: begin
        case (argument)
          RING_RESET: ring_reset_pulse(6, -1);
          RING_RESET_IN_WRITE: ring_reset_in_write(data[39:32], data[31:0]);
          RING_RESET_THEN_REQUEST: ring_reset_pulse(6, int'(data[7:0]));
          RING_PROTOCOL: ring_protocol();
          RING_NOISE: noise_on = data[0];
          default: fail($sformatf("unknown ring operation %0d", argument));
        endcase
      end
      default: fail($sformatf("unknown ring line %020h", line));
    endcase
  endtask

  initial begin
    forever begin
      wait (ring_ops.size() > 0);
      ring_op_running = 1'b1;
      ring_operation(ring_ops[0]);
      void'(ring_ops.pop_front());
      ring_ops_done++;
      ring_op_running = 1'b0;
    end
  end

  task automatic ring_submit(input logic [79:0] line);
    int ticket;
    ring_ops.push_back(line);
    ring_ops_queued++;
    ticket = ring_ops_queued;
    if (!line[56 + 1])
      wait (ring_ops_done >= ticket);
  endtask

  task automatic ring_join();
    wait (ring_ops_done == ring_ops_queued);
  endtask

  // Wait until the records of every level so far have arrived
  task automatic drain(input int count, input int idle_cycles);
    longint start;
    start = cycle;
    while (expect_next < count) begin
      @(posedge core_clk);
      if (cycle - last_activity > 200000)
        fatal($sformatf("no progress for 200000 cycles: %0d of %0d records levels in, level %0d open, beats %0d",
                        expect_next, count, levels_done, beats_taken));
    end
    repeat (idle_cycles) @(posedge core_clk);
  endtask

  // Core resets
  task automatic core_reset_assert();
    in_core_reset = 1'b1;
    core_step();
    #(period_ns * ($urandom_range(15, 0) / 100.0));
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_step();
    #(period_ns * ($urandom_range(15, 0) / 100.0));
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  // A core reset cuts the next segment after `accepted` beats
  int sp = 0;

  task automatic cut_segment(input int accepted, input int lines, input bit read_during);
    int taken;
    int index;
    int stray;
    longint hold_start;
    byte unsigned response [$];
    bit answered;
    taken = 0;
    index = sp + 1;
    while (taken < accepted && index < sp + 1 + lines) begin
      send_beat(stim[index][71:64], stim[index][63:0]);
      taken++;
      index++;
    end

    // Keep offering the next beat and taking records through the reset
    pix_tvalid = 1'b1;
    pix_tdata = stim[index][63:0];
    pix_tuser = stim[index][65:64];
    pix_tlast = stim[index][66];
    core_reset_assert();
    $display("bench: %0d ns core reset after %0d beats of a segment of %0d, det_tvalid %0d", $time, taken, lines,
             det_valid_s);
    hold_start = cycle;

    // A read during the reset is answered with status 1, during the reset or after it
    if (read_during)
      fork
        begin
          engine_request('{ENGINE_NODE, 8'h02, REG_ID}, 1000, response, answered);
          if (!answered)
            fail("no response to a read during the core reset");
          else
            check_response(response, 8'h02, REG_ID, 1, 0, 32'hFFFF_FFFF, "read during the core reset");
        end
      join_none
    while (cycle - hold_start < (read_during ? 400 : 40))
      core_step();
    discard_cut_levels();

    // Offer the next line of the stream at once after the release, and a ring read unless one is pending
    sp = sp + lines;
    stray = sp + 1;
    core_reset_release();
    if (stim[stray][79:72] == OP_BEAT) begin
      pix_tvalid = 1'b1;
      pix_tdata = stim[stray][63:0];
      pix_tuser = stim[stray][65:64];
      pix_tlast = stim[stray][66];
    end else begin
      pix_tvalid = 1'b0;
    end
    if (!read_during)
      fork
        begin
          read_expect(REG_ID, 0, ID_VALUE, 32'hFFFF_FFFF);
          check_detection_count();
        end
      join_none
  endtask

  // Short core resets against a write in flight, one pulse a stimulus line in order of offset. Status 1 must leave the
  // reset value. Status 0 may leave either value while the pulse ends before the request reaches the core, since the ring
  // half can miss a pulse shorter than a ring cycle; once a pulse has found the write done before it, a later pulse must
  // find it done before it too, so a written value after that is a replay.
  bit sweep_status_one = 1'b0;
  bit sweep_done_before = 1'b0;
  real sweep_first_offset = 0.0;
  real sweep_done_offset = 0.0;

  task automatic core_reset_pulse(input byte unsigned address, input logic [31:0] data, input real offset_ns,
                                  input bit first, input bit last);
    int status;
    logic [31:0] value;
    logic [31:0] reset_value;
    byte unsigned response [$];
    int read_status;
    reset_value = (address >= REG_T1_NEXT && address < REG_T2_NEXT) ? 32'h8000_0000 : 32'h0;
    if (first) begin
      sweep_status_one = 1'b0;
      sweep_done_before = 1'b0;
      core_reset_assert();
      repeat (20) core_step();
      core_reset_release();
      repeat (20) core_step();
    end

    while (engine_busy)
      @(posedge ring_clk);
    engine_busy = 1'b1;
    response_queue.delete();
    ring_lock();
    ring_step();

    // Pulse the core reset for ten core cycles, offset_ns after the packet starts; the last byte is taken 80 ns after the start
    fork
      ring_send('{ENGINE_NODE, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]});
      begin
        #(offset_ns);
        core_safe_time();
        core_rst_n = 1'b0;
        in_core_reset = 1'b1;
        #(10 * period_ns);
        core_rst_n = 1'b1;
        in_core_reset = 1'b0;
      end
    join
    ring_unlock();
    repeat (400) begin
      if (response_queue.size() == 0)
        @(posedge ring_clk);
    end
    engine_busy = 1'b0;
    if (response_queue.size() == 0) begin
      fail($sformatf("no response to a write with a core reset pulse %0.1f ns after its start", offset_ns));
    end else begin
      response = response_queue.pop_front();
      status = response[3];
      register_access(1'b0, address, 0, read_status, value);
      if (read_status != 0)
        fail($sformatf("read after a core reset pulse: status %0d", read_status));
      $display("bench: %0d ns core reset pulse %0.1f ns into the write: status %0d, register %08h", $time,
               offset_ns, status, value);
      if (status == 1) begin
        if (!sweep_status_one) begin
          sweep_status_one = 1'b1;
          sweep_first_offset = offset_ns;
        end
        if (value != reset_value)
          fail($sformatf("write answered with status 1 left %08h in register %02h (pulse at %0.1f ns)", value, address,
                         offset_ns));
      end else if (status == 0) begin
        if (value != reset_value && value != data)
          fail($sformatf("write left %08h in register %02h (pulse at %0.1f ns)", value, address, offset_ns));
        if (value == data && sweep_done_before)
          fail($sformatf("pulse at %0.1f ns: the write was done again after the reset, though the pulse at %0.1f ns found it done before",
                         offset_ns, sweep_done_offset));
        if (value == reset_value && !sweep_done_before) begin
          sweep_done_before = 1'b1;
          sweep_done_offset = offset_ns;
        end
      end else begin
        fail($sformatf("write with a core reset pulse: status %0d", status));
      end
    end

    // Return to the reset value before the next pulse, and read the idle engine's counts right after release
    core_reset_assert();
    repeat (20) core_step();
    core_reset_release();
    read_expect(REG_STATUS, 0, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_DETECTIONS, 0, 32'h0, 32'hFFFF_FFFF);

    if (last) begin
      if (!sweep_status_one)
        fail("no core reset pulse gave a status 1 response to the write in flight");
      if (!sweep_done_before)
        fail("no core reset pulse came after the write was done");
      $display("bench: %0d ns core reset pulses against a write in flight done, status 1 from %0.1f ns, done before the pulse from %0.1f ns",
               $time, sweep_first_offset, sweep_done_offset);
    end
  endtask

  // Markers
  realtime load_end_time = 0;
  bit release_done = 1'b0;

  task automatic release_after_idle(input int extra);
    int status;
    logic [31:0] value;
    logic [31:0] previous;
    longint stable_since;
    previous = 'x;
    stable_since = cycle;
    forever begin
      register_access(1'b0, REG_STATUS, 0, status, value);
      if (status == 0 && value[7:0] == 8'h00)
        break;
      if (value !== previous) begin
        previous = value;
        stable_since = cycle;
      end
      if (cycle - stable_since > 1000) begin
        $display("bench: %0d ns busy stays %02h with det_tready low", $time, value[7:0]);
        break;
      end
      repeat (20) @(posedge ring_clk);
    end
    $display("bench: %0d ns holding det_tready low %0d more cycles", $time, extra);
    repeat (extra) @(posedge core_clk);
    hold_ready = 1'b0;
    release_done = 1'b1;
  endtask

  task automatic mark(input int marker, input logic [63:0] data);
    longint elapsed;
    real block_cycles;
    real pairs;
    real alive;
    real alive_windows;
    case (marker)
      MARK_GAPS: gap_pct = int'(data);
      MARK_STALLS: stall_pct = int'(data);
      MARK_HOLD_READY: begin
        hold_ready = 1'b1;
        release_done = 1'b0;
        $display("bench: %0d ns det_tready held low from the last row", $time);
        fork
          release_after_idle(2000);
        join_none
      end
      MARK_RELEASE_READY: begin
        wait (release_done);
      end
      MARK_MEASURE: begin
        measure_blocks = data;
        measure_armed = 1'b1;
      end
      MARK_FIGURES: begin
        elapsed = last_record_cycle - measure_start_cycle;
        block_cycles = real'(elapsed) / real'(measure_blocks);
        pairs = real'(data[31:0]) / 100.0;
        alive_windows = real'(data[47:32]) / 100.0;
        alive = real'(data[63:48]) / 100.0;
        load_end_time = last_record_time;
        $display("bench: %0d cycles for %0d blocks of the busiest slice, %0.2f cycles a block", elapsed,
                 measure_blocks, block_cycles);
        $display("FIGURE block_cycles %0d", longint'($ceil(block_cycles)));
        $display("FIGURE pairs_per_block %0d", longint'($floor(pairs)));
        $display("FIGURE alive_pct %0d", longint'($floor(alive)));
        $display("FIGURE alive_windows %0d", longint'($floor(alive_windows)));
      end
      MARK_LEVEL_CYCLES: begin
        schedule_pending = 1'b1;
        schedule_next = longint'(data);
      end
      MARK_WINDOWS: begin
        $display("bench: the level's blocks lie in %0.1f windows each on average, a full frame's in %0.1f",
                 real'(data[31:0]) / 100.0, real'(data[63:32]) / 100.0);
      end
      MARK_IDLE: begin
        realtime idle_start;
        repeat (200) @(posedge core_clk);
        idle_start = $realtime;
        repeat (int'(data)) @(posedge core_clk);
        $display("FIGURE load_start_ns %0d", longint'($ceil(measure_start_time)));
        $display("FIGURE load_end_ns %0d", longint'($floor(load_end_time)));
        $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
        $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
      end
      default: fail($sformatf("unknown marker %0d", marker));
    endcase
  endtask

  // Watchdog on simulated time
  initial begin
    longint limit_us;
    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: %0d us of simulated time", limit_us));
  end

  // Stimulus
  initial begin
    logic [7:0] op;
    logic [7:0] argument;
    logic [63:0] data;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bench: test %s, core period %0.3f ns, seed %0d", test_name, period_ns, seed);
    load_vectors();

    // Both resets from time zero
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) ring_step();
    core_safe_time();
    core_rst_n = 1'b1;
    ring_step();
    ring_rst_n = 1'b1;
    check_reset_values("the first reset");

    sp = 0;
    forever begin
      op = stim[sp][79:72];
      argument = stim[sp][71:64];
      data = stim[sp][63:0];
      if (op == OP_END)
        break;
      case (op)
        OP_BEAT: send_beat(argument, data);
        OP_WRITE, OP_READ, OP_RING: ring_submit(stim[sp]);
        OP_MARK: mark(argument, data);
        OP_DRAIN: begin
          ring_join();
          drain(data[31:0], data[63:32]);
        end
        OP_CUT: cut_segment(data[31:0], data[63:32], argument[0]);
        OP_JOIN: ring_join();
        OP_PULSE: core_reset_pulse(argument, data[31:0], real'(data[47:32]) / 10.0, data[56 + 0], data[56 + 1]);
        default: fatal($sformatf("unknown stimulus line %0d: %020h", sp, stim[sp]));
      endcase
      sp++;
      if (sp >= STIM_DEPTH)
        fatal("stimulus without an end");
    end

    // Everything expected has arrived and nothing more comes
    pix_tvalid = 1'b0;
    ring_join();
    noise_on = 1'b0;
    repeat (100) @(posedge ring_clk);
    repeat (2000) @(posedge core_clk);
    if (expect_next != expect_count || level_open)
      fail($sformatf("%0d of %0d expected records checked", expect_next, expect_count));
    if (foreign_expected.size() != 0)
      fail($sformatf("%0d foreign packets never came out", foreign_expected.size()));
    $display("bench: %0d core resets and %0d ring resets; %0d edges with pix_tready, %0d with det_tvalid and %0d with ring_out_valid high in a reset window",
             core_resets_seen, ring_resets_seen, window_ready_edges, window_valid_edges, window_ring_edges);
    $display("bench: before the resets took effect, %0d edges with pix_tready, %0d with det_tvalid and %0d with ring_out_valid high; %0d records at power-up not compared",
             early_ready_edges, early_valid_edges, early_ring_edges, power_up_records);
    $display("bench: %s done: %0d beats, %0d levels, %0d detections, %0d responses, %0d foreign packets, %0d errors",
             test_name, beats_taken, levels_done, detections_seen, responses_seen, foreign_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

  // Progress watchdog
  always @(posedge core_clk) begin
    if (cycle - last_activity > 400000 && !in_core_reset)
      fatal($sformatf("no activity for 400000 cycles at stimulus line %0d", sp));
  end

endmodule
