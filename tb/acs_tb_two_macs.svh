// Runs of the two-MAC build

  localparam int FULL_FILTER_SAMPLES = 136;

  // Path p runs filter 4(2p + 1) + p, so the four paths cover four macros and all four offsets
  function automatic int full_filter_of(int path);
    return 4 * (2 * path + 1) + path;
  endfunction

  // Random tap with at least one half not zero
  function automatic logic [31:0] nonzero_tap(int scale);
    logic [31:0] value;
    do value = random_tap(scale); while (value == 32'h0);
    return value;
  endfunction

  // Run the four paths for a fixed number of samples, then disable them
  task automatic full_filter_traffic();
    reg_write(ADDR_CTRL, 32'h0000_080f);
    start_streams(4'hf, next_free_cycle() + 8, FULL_FILTER_SAMPLES, STREAM_RANDOM);
    wait_cycles(256 * FULL_FILTER_SAMPLES + 200);
    drain();
    reg_write(ADDR_CTRL, 32'h0000_0800);
    drain();
  endtask

  // Show that taps 64 to 127 changed the last output of every path, so that the case tests them
  task automatic full_filter_taps_used(input string phase);
    for (int p = 0; p < 4; p++) begin
      int n;
      int fill;
      bit complete;
      logic [31:0] full;
      logic [31:0] first_half;
      logic [15:0] peak;
      n = (path_count[p] - 1) & 511;
      fill = min_int(path_count[p], FILTER_TAPS + 1);
      full = fir_output(p, n, fill, full_filter_of(p), complete);
      first_half = fir_output(p, n, 64, full_filter_of(p), complete);
      if (fill <= FILTER_TAPS || full == first_half)
        fail($sformatf("bench: %s: taps 64 to 127 do not change the last output of path %0d (fill %0d)", phase, p, fill));

      // The tracker runs once the 128-tap filter has filled, so the changed flag has cleared
      peak_expect(p, peak);
      if (peak == 16'h0) fail($sformatf("%s: PEAK[%0d] is 0 after %0d samples, the tracker never ran", phase, p, path_count[p]));
      path_status_expect(p);
    end
  endtask

  // DR-D1: every tap of a 128-tap filter takes part, over non-zero earlier contents
  task automatic test_full_filter();
    watchdog_cycles = 200000;
    bring_up();

    note("DR-D1: identification of the two-MAC product");
    reg_expect(ADDR_ID, ID_VALUE);

    note("DR-D1: non-zero contents in all 128 taps of filters 4, 13, 22 and 31");
    host_quick = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 128; t++) coef_write(full_filter_of(p), t, nonzero_tap(2048));
    host_quick = 1'b0;
    for (int p = 0; p < 4; p++) set_manual(p, full_filter_of(p) / 4, full_filter_of(p) % 4);

    // Load taps 0 to 63 as a release 1.x driver does, so that the earlier taps 64 to 127 stay in use
    note("DR-D1: taps 0 to 63 loaded, taps 64 to 127 left from before");
    host_quick = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++) coef_write(full_filter_of(p), t, nonzero_tap(2048));
    for (int t = 64; t < 128; t++) coef_read(full_filter_of(0), t);
    host_quick = 1'b0;
    full_filter_traffic();
    full_filter_taps_used("taps 0 to 63 loaded");

    note("DR-D1: every tap 0 to 127 loaded");
    host_quick = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 128; t++) coef_write(full_filter_of(p), t, nonzero_tap(2048));
    for (int t = 0; t < 128; t++) coef_read(full_filter_of(3), t);
    host_quick = 1'b0;
    full_filter_traffic();
    full_filter_taps_used("every tap loaded");
    reg_expect(ADDR_ERROR, 32'h0);
    check_registers();
  endtask
