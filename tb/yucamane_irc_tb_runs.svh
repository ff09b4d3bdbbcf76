// ===========================================================================
// yucamane_irc_tb_runs.svh : runs of the top-level testbench
// ===========================================================================

  // =========================================================================
  // Common steps
  // =========================================================================

  // Ends the reset asserted at 1 ns after its minimum length. With access
  // set, a read of ID is raised in the first cycle after the release.
  task automatic start_run(bit access = 0, bit probe = 1);
    logic [31:0] data;
    bit          acked;
    real         t_req;
    real         t_ack;
    #(pix_reset_length);
    clear_of_edges();
    pix_rst_n = 1;
    reg_rst_n = 1;
    last_reset_time = $realtime;
    fork
      begin
        wait_pix(12);
        vs_mute = 0;
      end
    join_none
    if (access) begin
      transfer(0, REG_ID, 0, data, acked, t_req, t_ack, 1);
      if (!acked || data !== ID_VALUE) fail($sformatf("first read after reset gives %h", data));
    end else wait_reg(3);
    if (probe) find_points();
  endtask

  function void push_nominal_line(int frame, int row);
    bit vs;
    vs = row >= 975 && row <= 977;
    push_line(1320, row < ACTIVE_LINES ? ACTIVE_CLOCKS : 0, 1290, 1300, vs ? 0 : -1, vs ? 1320 : -1, frame, row, 0);
  endfunction

  // Settings that give drops across most of their range
  int run_scale;
  int run_feed;
  int run_coupling;

  task automatic configure_random(int feed = -1, int coupling = -1);
    run_scale = random_range(230, 420);
    run_feed = feed >= 0 ? feed : random_range(0, 300);
    run_coupling = coupling >= 0 ? coupling : random_range(0, 300);
    configure(1, 1, run_scale, run_feed, run_coupling, 1);
    $display("SCALE %0d, FEED %0d, COUPLING %0d", run_scale, run_feed, run_coupling);
  endtask

  task automatic print_sums(int frames);
    for (int f = 0; f < frames; f++) begin
      $display("FIGURE checksum_f%0d %0d", f, dut_sum[f]);
      $display("model checksum_f%0d %0d", f, model_sum[f]);
    end
  endtask

  // =========================================================================
  // workload: the common stimulus at the nominal timing
  // =========================================================================

  task automatic run_workload();
    real pixels;
    start_run();
    for (int c = 0; c < 3; c++) write_pred_table(c, 0);
    for (int c = 0; c < 3; c++) write_gain_table(c, 0);
    reg_write(REG_SCALE, 300);
    reg_write(REG_FEED, 128);
    reg_write(REG_COUPLING, 64);
    reg_write(REG_CONTROL, 1);

    // Lines 960 to 989 of a frame period, then three frames
    for (int y = ACTIVE_LINES; y < 990; y++) push_nominal_line(-1, y);
    for (int f = 0; f < 3; f++)
      for (int y = 0; y < 990; y++) push_nominal_line(f, y);
    wait_video_idle();
    wait_pix(40);
    reg_check(REG_STATUS);

    print_sums(3);
    pixels = 2.0 * real'(pairs_out);
    if (span_clocks > 0)
      $display("FIGURE mpixels_per_s %0.3f", pixels / (real'(span_clocks) * period) * 1000.0);
    if (frames_out != 3 || model.good_frames != 2) fail($sformatf("%0d frames out, %0d good", frames_out, model.good_frames));
  endtask

  // =========================================================================
  // vblank_min: minimum blanking, the drops of a full frame, a pixel reset
  // =========================================================================

  // Frame 0 has 16 to 19 clocks of horizontal blanking, 16 around each node
  // row, and window reads in nearly every cycle that the port allows. Frame
  // 1 runs small currents at a SCALE near its maximum, so that its drops span
  // their range and a drop one code off shows in the grid read back during
  // frame 2. Frame 2 is compensated from that grid until a pixel reset 80
  // rows into it.
  task automatic run_vblank_min();
    start_run();
    for (int c = 0; c < 3; c++) write_pred_table(c, 3);
    for (int c = 0; c < 3; c++) write_gain_table(c, 1);
    run_scale = random_range(16'hC000, 16'hFFFF);
    run_coupling = random_range(0, 128);
    reg_write(REG_SCALE, 32'(run_scale));
    reg_write(REG_FEED, 32'd0);
    reg_write(REG_COUPLING, 32'(run_coupling));
    reg_write(REG_CONTROL, 32'd1);
    $display("SCALE %0d, FEED 0, COUPLING %0d", run_scale, run_coupling);

    push_vsync(2);
    push_min_frame(0, 1, ACTIVE_LINES, 4, 1);
    push_min_frame(1, 1);
    push_min_frame(2, 1, 140, 4);
    fork
      window_traffic(2);
      begin
        wait_row(1, 10);
        reg_check(REG_STATUS);
        wait_row(1, 30);
        traffic_gap = 64;

        // Scalars for frame 2, written before frame 1 relaxes band 0, which
        // must still use the values of its own boundary
        wait_row(1, 45);
        reg_write(REG_SCALE, 32'(random_range(230, 420)));
        reg_write(REG_FEED, 32'd300);
        reg_write(REG_COUPLING, 32'd400);

        wait_row(2, 0);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    reg_check(REG_STATUS);

    // Bands 20 to 23 as the band-23 pass of frame 1 left them, and every
    // other word that the pipeline writes
    for (int m = 0; m < 4; m++)
      for (int w = 400; w < 480; w++) read_window(m, w);
    for (int m = 0; m < 8; m++)
      for (int w = 0; w < (m < 4 ? 400 : LADDERS); w++) read_window(m, w);
    if (model.good_frames != 2) fail($sformatf("%0d good frames in the model, expected 2", model.good_frames));

    // A pixel reset with a write in flight, and the next frame as after reset
    wait_row(2, 80);
    if (!line_busy || model.row > 130) fail("bench: frame 2 ended before its pixel reset");
    reg_check(REG_STATUS);
    reset_trial(1, 1, 3, REG_SCALE, REG_FEED, REG_COUPLING);
    plan.delete();
    reg_check(REG_STATUS);
    reg_write(REG_CONTROL, 1);
    for (int c = 0; c < 3; c++) reg_write(GAIN_BASE + 16'(64 * c), 32'(1500 + 500 * c));
    push_line(3 * MIN_LINE, 0, 2, 10, -1, -1, -1, -1, 1);
    push_vsync(2);
    push_min_frame(0, 1, 40, 4);
    wait_row(0, 20);
    reg_check(REG_STATUS);
    wait_video_idle();
    reg_check(REG_STATUS);
  endtask

  // =========================================================================
  // windows: every memory window, stopped and during video
  // =========================================================================

  task automatic run_windows();
    start_run();
    snapshot_unused();
    configure_random();

    // Frame 1 starts 1800 clocks after the 960th line of frame 0, before
    // the band-23 pass can end
    push_vsync(2);
    push_min_frame(0, 1, ACTIVE_LINES, 0);
    push_line(1800 - MIN_LINE, 0, 2, 10, 0, 100, -1, -1, 1);
    push_min_frame(1, 1, 100, 4);
    fork
      window_traffic(20);
      begin
        wait_row(1, 10);
        reg_check(REG_STATUS);
        if (!model.errors[SHORT_BLANK]) fail("bench: the early boundary left SHORT_BLANK clear in the model");
      end
    join
    wait_pix(200);
    read_all_windows();
    if (model.good_frames != 0 || model.broken_frames != 1)
      fail($sformatf("%0d good and %0d broken frames in the model, expected 0 and 1", model.good_frames, model.broken_frames));
  endtask

  // =========================================================================
  // geometry: long, short and extra lines, and the frames after them
  // =========================================================================

  // Frame 0 after reset: long lines on the relaxation rows of bands 2 and 21,
  // a short blank before row 201, a short line on row 300 and two extra
  // lines. Rows 311 on but row 900 are one clock long, which keeps the frame
  // short, since it is broken already.
  function void push_broken_frame();
    for (int y = 0; y < 962; y++) begin
      int active;
      int blank;
      active = (y == 140 || y == 900) ? 1290 : y == 300 ? 1000 : y > 310 ? 1 : ACTIVE_CLOCKS;
      blank = y == 200 ? 10 : MIN_HBLANK;
      push_line(active + blank, active, active + 2, active + 8, y == 961 ? active : -1,
                y == 961 ? active + blank : -1, 0, y, 1);
    end
    for (int i = 0; i < 4; i++) push_line(MIN_LINE, 0, 1282, 1290, -1, -1, -1, -1, 1);
  endfunction

  task automatic run_geometry();
    start_run();
    snapshot_unused();
    configure_random();

    push_vsync(2);
    push_broken_frame();

    // Frame 1 uncompensated and good, frame 2 on the all-zero grid with long
    // lines on the relaxation rows of bands 0 and 2 and VS after 230 lines,
    // then frame 3 uncompensated
    push_min_frame(1, 1);
    for (int y = 0; y < 229; y++) push_min_line(2, y, 1, MIN_HBLANK, (y == 60 || y == 140) ? 1290 : ACTIVE_CLOCKS);
    push_line(MIN_LINE, ACTIVE_CLOCKS, 1282, 1290, ACTIVE_CLOCKS, MIN_LINE, 2, 229, 1);
    for (int i = 0; i < 4; i++) push_line(MIN_LINE, 0, 1282, 1290, -1, -1, -1, -1, 1);
    push_min_frame(3, 1, 30, 4);

    wait_row(0, 150);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h1);
    wait_row(0, 170);
    reg_check(REG_STATUS);
    wait_row(0, 210);
    reg_check(REG_STATUS);
    wait_row(0, 305);
    reg_check(REG_STATUS);
    wait_row(0, 901);
    wait_pix(400);
    reg_check(REG_STATUS);
    while (model.frame == 0 && model.lines < 962) @(line_event);
    wait_pix(400);
    reg_check(REG_STATUS);
    if (model.errors != 5'b10111) fail($sformatf("bench: model errors %b after the broken frame", model.errors));
    reg_write(REG_STATUS, 32'h1F);
    reg_check(REG_STATUS);
    wait_row(1, 100);
    reg_check(REG_STATUS);
    wait_row(2, 100);
    reg_check(REG_STATUS);
    wait_row(2, 150);
    reg_check(REG_STATUS);
    wait_row(3, 10);
    reg_check(REG_STATUS);

    wait_video_idle();
    wait_pix(200);
    read_unused_windows();
    if (model.good_frames != 1 || model.broken_frames != 2)
      fail($sformatf("%0d good and %0d broken frames in the model, expected 1 and 2", model.good_frames, model.broken_frames));
  endtask

  // =========================================================================
  // tables: table and scalar writes through a frame, extreme values
  // =========================================================================

  // Waits until the video stops at a held line
  task automatic wait_hold();
    while (line_busy || plan.size() == 0 || !plan[0].hold) wait_pix(8);
  endtask

  task automatic run_tables();
    start_run();
    for (int c = 0; c < 3; c++) write_pred_table(c, 2);
    for (int c = 0; c < 3; c++) write_gain_table(c, 2);
    reg_write(GAIN_BASE + 16'd0, 4095);
    reg_write(GAIN_BASE + 16'd64, 0);
    reg_write(GAIN_BASE + 16'd128, 3000);
    reg_write(REG_SCALE, 400);
    reg_write(REG_FEED, 300);
    reg_write(REG_COUPLING, 0);
    reg_write(REG_CONTROL, 0);

    push_vsync(2);
    push_min_frame(0, 2);
    push_line(MIN_LINE, ACTIVE_CLOCKS, 1282, 1290, -1, -1, 1, 0, 2, 1);
    for (int y = 1; y < ACTIVE_LINES - 1; y++) push_min_line(1, y, 2);
    push_line(MIN_LINE, ACTIVE_CLOCKS, 1282, 1290, ACTIVE_CLOCKS, MIN_LINE, 1, ACTIVE_LINES - 1, 2);
    for (int i = 0; i < 4; i++) push_line(MIN_LINE, 0, 1282, 1290, -1, -1, -1, -1, 2);
    push_min_frame(2, 2, 70, 4);

    // Frame 0, uncompensated: tables written mid-line, scalars for frame 1
    wait_row(0, 100);
    reg_write(PRED_BASE + 16'd3, 32'd511);
    wait_row(0, 300);
    reg_write(GAIN_BASE + 16'd69, 32'd4095);
    reg_write(GAIN_BASE + 16'd133, 32'd0);
    reg_check(GAIN_BASE + 16'd69);
    wait_row(0, 500);
    reg_write(PRED_BASE + 16'(64 + points - 1), 32'd0);
    reg_write(REG_SCALE, 32'hFFFF);
    reg_write(REG_FEED, 32'd300);
    reg_write(REG_COUPLING, 32'd256);

    // Boundary 1, held in vertical blanking: ENABLE and a gain entry
    // acknowledged just before the DE rise, then a predictor point and a
    // gain entry written as row 0 starts
    wait_hold();
    reg_write(REG_CONTROL, 32'd1);
    reg_write(GAIN_BASE + 16'd64, 32'd3500);
    line_release = 1;
    wait_row(1, 0);
    reg_write(PRED_BASE + 16'd129, 32'd77);
    reg_write(GAIN_BASE + 16'd128, 32'd100);

    // Frame 1, gain entry 0 everywhere
    wait_row(1, 100);
    reg_write(GAIN_BASE + 16'd0, 32'd0);
    wait_row(1, 200);
    reg_write(GAIN_BASE + 16'd0, 32'd4095);
    reg_write(GAIN_BASE + 16'd64, 32'd1024);
    wait_row(1, 300);
    reg_write(REG_SCALE, 32'd0);
    reg_write(REG_FEED, 32'd0);
    reg_write(REG_COUPLING, 32'd400);
    reg_write(PRED_BASE + 16'd64, 32'd300);
    wait_row(1, 600);
    reg_write(REG_CONTROL, 32'd0);

    // Boundary 2: ENABLE back on with its request after the DE rise, so
    // frame 2 stays uncompensated
    wait_row(2, 0);
    reg_write(REG_CONTROL, 32'd1);
    wait_row(2, 30);
    reg_write(PRED_BASE + 16'd2, 32'd5);

    wait_video_idle();
    wait_pix(200);
    read_all_windows(1);
    if (model.good_frames != 2) fail($sformatf("%0d good frames in the model, expected 2", model.good_frames));
  endtask

  // =========================================================================
  // short_blank: lines that start within a few clocks of the line before
  // =========================================================================

  // Frames 0 and 1 are good at the minimum timing, so frame 2 is compensated
  // from the drops measured in frame 1. Each gain entry has a value of its
  // own, so that a pair that takes the gain of another index shows. Frame 2
  // is made of a line of 1 to 1,400 clocks, DE low for 1 to 15 clocks and a
  // full line, again and again, with now and then a single full line, so
  // that the short gaps fall on rows of both parities and on the rows where
  // the band changes. Of the first lines, one in eight is 1 clock long and
  // three in eight are 4k + 3 clocks long; a quarter of the gaps are 1 clock.
  task automatic run_short_blank();
    int y;
    int first;
    int gap;
    int kind;
    int short_gaps;
    start_run();
    for (int c = 0; c < 3; c++) write_pred_table(c, 0);
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 64; i++) reg_write(GAIN_BASE + 16'(64 * c + i), 32'(1024 + 48 * i));
    run_scale = random_range(300, 420);
    run_feed = random_range(0, 300);
    run_coupling = random_range(0, 63);
    reg_write(REG_SCALE, 32'(run_scale));
    reg_write(REG_FEED, 32'(run_feed));
    reg_write(REG_COUPLING, 32'(run_coupling));
    reg_write(REG_CONTROL, 32'd1);
    $display("SCALE %0d, FEED %0d, COUPLING %0d", run_scale, run_feed, run_coupling);

    push_vsync(2);
    push_min_frame(0, 0);
    push_min_frame(1, 0);
    y = 0;
    short_gaps = 0;
    while (y < ACTIVE_LINES - 1) begin
      if (y == ACTIVE_LINES - 2 || random_range(0, 7) == 0) begin
        push_min_line(2, y, 0);
        y++;
        continue;
      end
      kind = random_range(0, 7);
      first = kind == 0 ? 1 : kind < 4 ? 4 * random_range(1, 349) + 3 : random_range(1, 1400);
      gap = random_range(0, 3) == 0 ? 1 : random_range(2, 15);
      if (gap <= 6) short_gaps++;
      push_line(first + gap, first, first, first + 1, -1, -1, 2, y, 0);
      push_min_line(2, y + 1, 0);
      y += 2;
    end
    // The 960th line is 4k + 1 clocks long, so that its end falls where a
    // read of the next frame's first words must wait a clock for its slot
    push_min_line(2, ACTIVE_LINES - 1, 0, MIN_HBLANK, ACTIVE_CLOCKS - 3);
    push_line(MIN_LINE, 0, 1282, 1290, 0, 400, -1, -1, 0);
    for (int i = 0; i < 3; i++) push_line(MIN_LINE, 0, 1282, 1290, -1, -1, -1, -1, 0);
    $display("frame 2: %0d full lines after DE low for 6 clocks or fewer", short_gaps);

    wait_video_idle();
    wait_pix(40);
    reg_check(REG_STATUS);
    if (model.good_frames != 2) fail($sformatf("%0d good frames in the model, expected 2", model.good_frames));
    if (!model.errors[SHORT_BLANK]) fail("bench: frame 2 left SHORT_BLANK clear in the model");
  endtask

  // =========================================================================
  // regs: register map, reset values and STATUS
  // =========================================================================

  task automatic check_all_registers();
    for (int a = 0; a < 6; a++) reg_check(16'(a));
    for (int a = 0; a < 192; a++) reg_check(PRED_BASE + 16'(a));
    for (int a = 0; a < 192; a++) reg_check(GAIN_BASE + 16'(a));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] prior;
    logic [15:0] address;
    logic [15:0] unmapped [$];

    start_run(1, 0);

    // Reset values, before the predictor size is probed
    for (int a = 0; a < 6; a++) begin
      reg_read(16'(a), data);
      if (data !== model.reset_value(16'(a))) fail($sformatf("register %h resets to %h", a, data));
    end
    for (int a = 0; a < 192; a++) begin
      reg_read(PRED_BASE + 16'(a), data);
      reg_read(GAIN_BASE + 16'(a), data);
    end
    find_points();

    // Read and write
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_check(REG_CONTROL);
    for (int b = 0; b < 32; b++) begin
      reg_write(REG_SCALE, 32'h1 << b);
      reg_check(REG_SCALE);
      reg_write(REG_FEED, ~(32'h1 << b));
      reg_check(REG_FEED);
      reg_write(REG_COUPLING, 32'h1 << b);
      reg_check(REG_COUPLING);
    end
    for (int a = 0; a < 192; a++) reg_write(PRED_BASE + 16'(a), random32());
    for (int a = 0; a < 192; a++) reg_write(GAIN_BASE + 16'(a), random32());
    check_all_registers();
    // The complements go downward, so that a write that also loads a higher
    // entry shows, as the upward fill above shows one that loads a lower
    for (int a = 191; a >= 0; a--) reg_write(PRED_BASE + 16'(a), ~model.read_register(PRED_BASE + 16'(a)));
    for (int a = 191; a >= 0; a--) reg_write(GAIN_BASE + 16'(a), ~model.read_register(GAIN_BASE + 16'(a)));
    check_all_registers();

    // Read-only and unmapped addresses
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS);
    unmapped = '{16'h0006, 16'h0007, 16'h00FF, 16'h013F, 16'h01FF, 16'h02C0, 16'h02FF, 16'h0300,
                 16'h0FFF, 16'h1800, 16'h1FFF, 16'h27FF + 16'h1, 16'h3000, 16'h4100, 16'h8002, 16'hFFFF};
    for (int i = 0; i < 40; i++) begin
      address = 16'(random32());
      if (window_macro(address) < 0 && !model.writable(address) && address != REG_ID) unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_all_registers();
    for (int m = 0; m < 8; m++) begin
      address = window_address(m, random_range(0, 511));
      raw_read(address, prior);
      reg_write(address, ~prior);
      raw_read(address, data);
      if (data !== prior) fail($sformatf("write to window %h changed it from %h to %h", address, prior, data));
    end

    // Errors are not counted before the first VS event
    push_line(200, 100, 150, 160, -1, -1, 0, 0, 1);
    push_line(1400, 1290, 1292, 1296, -1, -1, 0, 1, 1);
    push_line(1290, 1280, 1282, 1284, -1, -1, 0, 2, 1);
    push_min_line(0, 3, 1);
    wait_video_idle();
    reg_check(REG_STATUS);

    // SYNCED, then one error of each kind but EXTRA_LINE, cleared one by one
    push_vsync(2);
    push_min_line(0, 0, 1, 16, 1000);
    wait_video_idle();
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    push_min_line(0, 1, 1, 10);
    push_min_line(0, 2, 1, 16, 1300);
    push_min_line(0, 3, 1);
    push_vsync(2);
    push_min_line(1, 0, 1);
    wait_video_idle();
    reg_check(REG_STATUS);
    for (int b = 0; b < 5; b++) begin
      reg_write(REG_STATUS, 32'h1 << b);
      reg_check(REG_STATUS);
    end

    // A 961st line before VS, with lines of one clock
    push_vsync(2);
    for (int i = 0; i < 962; i++) push_min_line(3, i, 1, MIN_HBLANK, 1);
    wait_video_idle();
    reg_check(REG_STATUS);
    if (!model.errors[EXTRA_LINE]) fail("bench: no extra line in the model");
    reg_write(REG_STATUS, 32'h4);
    reg_check(REG_STATUS);

    // An error in the clock of the clearing write sets the bit again
    for (int i = 0; i < 600; i++) push_line(3, 1, 2, 3, -1, -1, 2, i, 1);
    wait_pix(200);
    reg_write(REG_STATUS, 32'h1F);
    reg_check(REG_STATUS);
    wait_video_idle();
    reg_write(REG_STATUS, 32'h1F);
    reg_check(REG_STATUS);

    // Back-to-back accesses
    for (int i = 0; i < 200; i++) begin
      address = random_range(0, 1) ? GAIN_BASE + 16'(random_range(0, 191)) : 16'(random_range(0, 5));
      if (random_range(0, 1)) reg_write(address, random32());
      else reg_check(address);
      if (random_range(0, 3) == 0) wait_reg(random_range(1, 8));
    end
    check_all_registers();
  endtask

  // =========================================================================
  // resets: each reset alone and both, through every phase of a transfer
  // =========================================================================

  int  trials = 0;
  bit  feeding = 0;
  int  outcomes [3][3];

  // One transfer with a reset asserted delay cycles after its request, then
  // a write in the first cycle after the reset ends and a read-back of the
  // target, the written sentinel and another register.
  task automatic reset_trial(int kind, bit write, int delay, logic [15:0] target,
                             logic [15:0] sentinel, logic [15:0] other);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] sentinel_value;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] mask;
    bit          acked;
    bit          done;
    bit          second;
    bit          early;
    bit          late;
    bit          pix;
    bit          regs;
    real         t_req;
    real         t_ack;
    real         t_assert;
    real         t_req_next;
    real         t_ack_next;
    real         offset;
    string       name;

    pix = kind != 0;
    regs = kind != 1;
    name = $sformatf("%s reset %0d cycles into a %s of %h", kind == 0 ? "register-port" : kind == 1 ? "pixel" : "both",
                     delay, write ? "write" : "read", target);
    trials++;
    mask = target >= GAIN_BASE ? 32'hFFF : target == REG_SCALE ? 32'hFFFF : 32'h1FF;
    old_value = model.read_register(target);
    reset_value = model.reset_value(target);
    new_value = (old_value ^ (32'h1 << (trials % 9)) ^ 32'h5) & mask;
    if (new_value == reset_value) new_value = new_value ^ 32'h2;
    sentinel_value = random32() & 32'h1FF;
    offset = 3.1 + (real'(delay) * 7.3 + real'(kind) * 5.0) - 19.0 * $floor((real'(delay) * 7.3 + real'(kind) * 5.0) / 19.0);
    done = 0;
    second = 0;
    t_assert = 1.0e30;

    wait_reg(2);
    fork
      begin
        transfer(write, target, new_value, rdata, acked, t_req, t_ack);
        done = 1;
      end
      begin
        wait_reg(delay);
        #(offset);
        t_assert = $realtime;
        reset_block(pix, regs, pix ? pix_reset_length : reg_reset_length);
        if (done) begin
          transfer(1, sentinel, sentinel_value, data, second, t_req_next, t_ack_next, 1);
          if (!second) fail({name, ": no acknowledge for the write in the first cycle after the reset"});
          else model.write_register(sentinel, sentinel_value, t_ack_next);
          second = 1;
        end
      end
    join
    if (!second) begin
      bit ok;
      transfer(1, sentinel, sentinel_value, data, ok, t_req_next, t_ack_next);
      if (!ok) fail({name, ": no acknowledge for the write after the transfer"});
      else model.write_register(sentinel, sentinel_value, t_ack_next);
    end

    // What the transfer must have done
    early = t_assert < t_req;
    late = acked && t_ack < t_assert;
    if (regs && acked && !late) fail({name, ": acknowledged after a register-port reset"});
    if (pix && !regs && !acked) fail({name, ": never acknowledged"});
    raw_read(target, data);
    if (write) begin
      bit ok;
      case (kind)
        0: ok = early ? data == old_value : late ? data == new_value : (data == old_value || data == new_value);
        1: ok = late ? data == reset_value : early ? data == new_value : (data == reset_value || data == new_value);
        default: ok = data == reset_value;
      endcase
      if (!ok) fail($sformatf("%s: target holds %h (before %h, written %h, reset %h)",
                              name, data, old_value, new_value, reset_value));
      outcomes[kind][data == old_value ? 0 : data == new_value ? 1 : 2]++;
      model.write_register(target, data, $realtime);
    end else begin
      if (data !== model.read_register(target)) fail($sformatf("%s: target holds %h after a read", name, data));
      if (acked) begin
        bit ok;
        ok = late ? rdata == old_value : kind == 1 ? (early ? rdata == reset_value : (rdata == old_value || rdata == reset_value)) : 0;
        if (!ok) fail($sformatf("%s: read returned %h (before %h, reset %h)", name, rdata, old_value, reset_value));
      end
    end
    raw_read(sentinel, data);
    if (data !== (sentinel_value & mask)) fail($sformatf("%s: sentinel %h holds %h, written %h", name, sentinel, data, sentinel_value));
    reg_check(other);
  endtask

  // A scalar write while only broken frames run, where the frame that takes
  // it does not matter
  task automatic set_quietly(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    real         t_req;
    real         t_ack;
    transfer(1, address, data, rdata, acked, t_req, t_ack);
    if (acked) model.write_register(address, data, t_ack);
  endtask

  // Short frames of four lines keep video running through the trials
  task automatic feed_short_frames();
    int frame;
    frame = 0;
    while (feeding) begin
      if (plan.size() < 8) begin
        push_min_frame(frame, 1, 4, 1);
        frame++;
      end
      wait_pix(1000);
    end
  endtask

  // A pixel reset with no video, and VS driven around its release. The port
  // rises between edges, so the block samples its inputs from the third
  // rising edge on, or from the first in test mode. VS is high at the second
  // and third edges, or at the first alone in test mode, so that a start one
  // edge early or late shows at vout_vs.
  task automatic release_probe(bit bypass);
    test_mode = bypass;
    wait_pix(40);
    assert_pix_reset();
    #(pix_reset_length);
    clear_of_edges();
    pix_rst_n = 1;
    last_reset_time = $realtime;
    if (bypass) vin_vs = 1;
    else begin
      vs_script = 4'b0011;
      vs_script_edges = 3;
    end
    wait_pix(30);
    vs_mute = 0;
    reg_check(REG_STATUS);
    if (!model.synced) fail("bench: no VS event in the model after the release");
    test_mode = 0;
  endtask

  task automatic run_resets();
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < 3; i++) outcomes[kind][i] = 0;
    start_run(1);
    configure_random();

    // Every trial runs in functional mode and again in test mode, with short
    // frames in the video. None of them is compensated, so the register-port
    // trials may change gain entries freely.
    feeding = 1;
    fork
      feed_short_frames();
      begin
        wait_row(0, 1);
        for (int mode = 0; mode < 2; mode++) begin
          test_mode = mode[0];
          for (int write = 0; write < 2; write++)
            for (int delay = 0; delay < 19; delay++) begin
              int i;
              i = 1 + (trials % 63);
              reset_trial(0, write[0], delay, GAIN_BASE + 16'(i), GAIN_BASE + 16'(64 + i), GAIN_BASE + 16'(128 + i));
            end
          for (int kind = 1; kind < 3; kind++)
            for (int write = 0; write < 2; write++)
              for (int delay = 0; delay < 19; delay++) begin
                set_quietly(REG_SCALE, 32'(random_range(1, 65535)));
                set_quietly(REG_COUPLING, 32'(random_range(1, 511)));
                reset_trial(kind, write[0], delay, REG_SCALE, REG_FEED, REG_COUPLING);
              end
        end
        test_mode = 0;
        feeding = 0;
      end
    join
    wait_video_idle();
    reg_check(REG_STATUS);

    // First sampling edge after the pixel reset port rises
    release_probe(0);
    release_probe(1);

    for (int kind = 0; kind < 3; kind++)
      $display("%s resets: %0d writes left the old value, %0d landed, %0d left the reset value",
               kind == 0 ? "register-port" : kind == 1 ? "pixel" : "both", outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
  endtask
