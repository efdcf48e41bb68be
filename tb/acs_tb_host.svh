// Host port driver and register access

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_LOCK = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_ERROR = 16'h0004;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0005;
  localparam logic [15:0] ADDR_HYST = 16'h0008;
  localparam logic [15:0] ADDR_EMIN = 16'h0009;
  // "ACS" and the product, 1 for one MAC and 2 for the two-MAC derivative
`ifdef ACS_TB_TWO_MACS
  localparam logic [31:0] ID_VALUE = 32'h4143_5302;
`else
  localparam logic [31:0] ID_VALUE = 32'h4143_5301;
`endif
  localparam int PERFORM = 0;
  localparam int REFUSE = 1;
  localparam int BOUND_NONE = 0;
  localparam int BOUND_REGISTER = 1;
  localparam int BOUND_COEF = 2;
  localparam int BOUND_LOCKED = 3;
  localparam int CROSSING_HCLK = 16;
  localparam int BANK_WAIT_CLK = 64;
  localparam int LOCK_WAIT_CLK = 320;

  function automatic logic [15:0] addr_thresh(int bandwidth);
    return 16'h0010 + 16'(bandwidth);
  endfunction

  function automatic logic [15:0] addr_path_ctrl(int path);
    return 16'h0020 + 16'(4 * path);
  endfunction

  function automatic logic [15:0] addr_path_status(int path);
    return 16'h0021 + 16'(4 * path);
  endfunction

  function automatic logic [15:0] addr_peak(int path);
    return 16'h0022 + 16'(4 * path);
  endfunction

  function automatic logic [15:0] addr_side_upper(int path);
    return 16'h0030 + 16'(2 * path);
  endfunction

  function automatic logic [15:0] addr_side_lower(int path);
    return 16'h0031 + 16'(2 * path);
  endfunction

  int host_req_cycle = 0;
  int host_ack_cycle = 0;
  int host_timeout = 2000;
  int host_accesses = 0;
  int host_longest = 0;
  bit host_quick = 1'b0;
  int host_bound = BOUND_NONE;
  int host_waited = 0;
  int host_slowest = 0;
  real host_wait_ns = 0.0;
  real host_slowest_coef_ns = 0.0;
  realtime host_ack_at = 0.0;
  realtime lock_written_at [8] = '{8{-1.0e9}};
  realtime host_settled_at = 0.0;
  realtime host_raised_at = 0.0;
  realtime host_idle_since = -1.0;

  // Raise a request with address, direction and data held
  task automatic host_raise(input bit write, input logic [15:0] addr, input logic [31:0] data);
    if ($realtime != host_idle_since) @(negedge hclk);
    if (host_ack !== 1'b0) fail($sformatf("host_ack is %b when a request starts", host_ack));
    host_addr = addr;
    host_we = write;
    host_wdata = write ? data : $urandom;
    host_req = 1'b1;
    host_req_cycle = cycle;
    host_raised_at = $realtime;
  endtask

  // Wait for the acknowledge, sampled in the middle of each host cycle
  task automatic host_wait_ack(input int limit, output bit acked);
    acked = 1'b0;
    host_waited = 0;
    for (int k = 0; k < limit; k++) begin
      @(negedge hclk);
      host_waited++;
      if (host_ack === 1'b1) begin
        acked = 1'b1;
        host_ack_cycle = cycle;
        host_ack_at = $realtime - HCLK_PERIOD_NS / 2.0;
        return;
      end
      if (host_ack !== 1'b0) fail($sformatf("host_ack is %b during a request", host_ack));
    end
  endtask

  // Hold the request for some host cycles, drop it and wait for the acknowledge to fall
  task automatic host_release(input int hold, input bit write, input logic [31:0] data);
    repeat (hold) begin
      @(negedge hclk);
      if (host_ack !== 1'b1) fail("host_ack fell while host_req was still high");
      if (host_rdata !== data) fail($sformatf("host_rdata moved from %08h to %08h during host_ack", data, host_rdata));
    end
    host_req = 1'b0;
    host_we = 1'($urandom);
    host_addr = 16'($urandom);
    host_wdata = $urandom;
    for (int k = 0; k < host_timeout; k++) begin
      @(negedge hclk);
      if (host_ack === 1'b0) begin
        host_idle_since = $realtime;
        return;
      end
    end
    fail("host_ack stays high after host_req fell");
  endtask

  function automatic int host_hold();
    if (host_quick) return ($urandom_range(0, 7) == 0) ? $urandom_range(1, 3) : 0;
    return ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 4);
  endfunction

  // One complete four-phase access
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bit acked;
    host_raise(write, addr, data);
    host_wait_ack(host_timeout, acked);
    if (!acked) begin
      fail($sformatf("no host_ack for the %s of address %04h", write ? "write" : "read", addr));
      finish_run();
    end
    rdata = host_rdata;
    if (!write && $isunknown(rdata)) fail($sformatf("unknown read data %08h from address %04h", rdata, addr));
    if (write && rdata !== 32'h0) fail($sformatf("host_rdata is %08h after the write of address %04h", rdata, addr));

    // Acknowledge within the interface's bound of the edge that registers the request
    host_wait_ns = host_ack_at - (host_raised_at + HCLK_PERIOD_NS / 2.0);
    if (host_bound != BOUND_NONE && rst_n && hrst_n && host_raised_at > host_settled_at) begin
      real bound_ns;
      bound_ns = access_bound_ns(host_bound, addr[11:9], host_raised_at + HCLK_PERIOD_NS / 2.0);
      if (host_bound == BOUND_REGISTER) host_slowest = max_int(host_slowest, host_waited - 1);
      else if (host_wait_ns > host_slowest_coef_ns) host_slowest_coef_ns = host_wait_ns;
      if (host_wait_ns > bound_ns + 0.001)
        fail($sformatf("%s of address %04h acknowledged %0.1f ns (%0d host cycles) after the request was registered, bound %0.1f ns",
                       write ? "write" : "read", addr, host_wait_ns, host_waited - 1, bound_ns));
    end
    host_bound = BOUND_NONE;
    host_accesses++;
    host_longest = max_int(host_longest, host_ack_cycle - host_req_cycle);
    host_release(host_hold(), write, rdata);
  endtask

  // Bound of the interface for each kind of access, from the edge that registers the request
  function automatic real access_bound_ns(int bound, int bank, realtime registered_at);
    real crossing_ns;
    real lock_free_ns;
    crossing_ns = CROSSING_HCLK * HCLK_PERIOD_NS;
    if (bound == BOUND_COEF) return crossing_ns + BANK_WAIT_CLK * period_ns;
    if (bound == BOUND_LOCKED) begin
      lock_free_ns = lock_written_at[bank] + LOCK_WAIT_CLK * period_ns - registered_at;
      return crossing_ns + ((lock_free_ns > 0.0) ? lock_free_ns : 0.0);
    end
    return crossing_ns;
  endfunction

  // Serve every ordinary access from one process, so the access code exists once
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    int          bound;
  } host_op_t;

  host_op_t    host_queue [$];
  int          host_posted = 0;
  int          host_served = 0;
  logic [31:0] host_result;
  event        host_request_posted;
  event        host_request_served;

  initial begin
    forever begin
      host_op_t op;
      logic [31:0] rdata;
      while (host_queue.size() == 0) @(host_request_posted);
      op = host_queue.pop_front();
      host_bound = op.bound;
      host_access(op.write, op.addr, op.data, rdata);
      host_result = rdata;
      host_served++;
      -> host_request_served;
    end
  end

  task automatic host_do(input bit write, input logic [15:0] addr, input logic [31:0] data, input int bound,
                         output logic [31:0] rdata);
    int ticket;
    host_queue.push_back('{write: write, addr: addr, data: data, bound: bound});
    host_posted++;
    ticket = host_posted;
    -> host_request_posted;
    while (host_served < ticket) @(host_request_served);
    rdata = host_result;
  endtask

  // Register image updates at the start and the end of a write
  function automatic void register_write_begin(logic [15:0] addr, logic [31:0] data);
    if (addr == ADDR_CTRL) begin
      logic [31:0] value;
      value = data & 32'h0000_0f7f;
      if (value[11:8] < 4) value[11:8] = 4'd4;
      for (int p = 0; p < 4; p++) begin
        if (value[p] && !ctrl_reg[p]) begin
          path_restart(p);
          path_on[p] = 1'b1;
          path_unsure_until[p] = FOREVER;
        end else if (!value[p] && ctrl_reg[p]) begin
          path_on[p] = 1'b0;
          path_unsure_until[p] = FOREVER;
        end
      end
      ctrl_reg = value;
    end else if (addr == ADDR_LOCK) begin
      lock_reg = data[7:0];
      for (int p = 0; p < 4; p++) begin
        old_filter[p] = next_filter[p];
        next_filter[p] = path_filter(p);
        filter_unsure_until[p] = FOREVER;
      end
    end else if (addr == ADDR_ERROR) begin
      if (data[0]) error_flag = 1'b0;
    end else if (addr == ADDR_HYST) begin
      hyst_reg = data[15:0];
    end else if (addr == ADDR_EMIN) begin
      emin_reg = data;
    end else if (addr >= 16'h0010 && addr <= 16'h0017) begin
      thresh_reg[addr - 16'h0010] = data[15:0];
    end else if (addr >= 16'h0020 && addr <= 16'h002f && addr[1:0] == 2'd0) begin
      int p;
      p = (addr - 16'h0020) / 4;
      path_ctrl_reg[p] = data[5:0];
      old_filter[p] = next_filter[p];
      next_filter[p] = path_filter(p);
      filter_unsure_until[p] = FOREVER;
    end else if (addr >= 16'h0020 && addr <= 16'h002f && addr[1:0] == 2'd1) begin
      path_overrun[(addr - 16'h0021) / 4] = 0;
    end
  endfunction

  function automatic void register_write_end();
    for (int p = 0; p < 4; p++) begin
      if (path_unsure_until[p] == FOREVER) path_unsure_until[p] = host_ack_cycle;
      if (filter_unsure_until[p] == FOREVER) filter_unsure_until[p] = host_ack_cycle;
    end
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic [7:0] locked_before;
    locked_before = lock_reg;
    register_write_begin(addr, data);
    host_do(1'b1, addr, data, (addr[15:12] != 4'h1) ? BOUND_REGISTER : BOUND_NONE, unused);
    register_write_end();

    // The lock is written no later than its acknowledge
    if (addr == ADDR_LOCK)
      for (int b = 0; b < 8; b++) if (lock_reg[b] && !locked_before[b]) lock_written_at[b] = host_ack_at;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    host_do(1'b0, addr, 32'h0, (addr[15:12] != 4'h1) ? BOUND_REGISTER : BOUND_NONE, data);
  endtask

  // Read a register and compare the bits under a mask
  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  function automatic logic [31:0] status_value();
    return {28'h0, bist_active, 1'b0, bist_done, &lock_reg};
  endfunction

  function automatic logic [31:0] path_status_value(int path);
    int filter;
    filter = current_filter[path];
    if (filter == NONE) return {16'h0, 8'(path_overrun[path]), 8'h0};
    if (filter == MUTE) return {16'h0, 8'(path_overrun[path]), 2'b01, 6'h0};
    return {16'h0, 8'(path_overrun[path]), 2'b00, 6'(filter)};
  endfunction

  // Read a path status once its filter is settled
  task automatic path_status_expect(int path);
    logic [31:0] mask;
    if (current_alternative[path] != NONE)
      fail($sformatf("bench: path %0d status read while its filter is not settled", path));
    mask = (current_filter[path] == MUTE) ? 32'hffff_ffc0 : 32'hffff_ffff;
    reg_expect(addr_path_status(path), path_status_value(path), mask);
  endtask

  // Check a peak read against the tracker image over the access window
  task automatic peak_expect(int path, output logic [15:0] value);
    logic [31:0] data;
    reg_read(addr_peak(path), data);
    value = data[15:0];
    if (data[31:16] !== 16'h0 || !peak_acceptable(path, host_req_cycle, host_ack_cycle, data[15:0]))
      fail($sformatf("PEAK[%0d] reads %08h, tracker image gives %04h", path, data, track_peak[path][23:8]));
  endtask

  // Coefficient access, performed or refused as the bank rule says
  function automatic int bank_outcome(int bank);
    if (lock_reg[bank]) return PERFORM;
    for (int p = 0; p < 4; p++) begin
      if (!path_on[p] && path_unsure_until[p] < cycle) continue;
      if (next_filter[p] != MUTE && next_filter[p] / 4 == bank) return REFUSE;
      if (filter_unsure_until[p] >= cycle && old_filter[p] != MUTE && old_filter[p] / 4 == bank) return REFUSE;
      if (current_filter[p] >= 0 && current_filter[p] != MUTE && current_filter[p] / 4 == bank) return REFUSE;
      if (current_alternative[p] >= 0 && current_alternative[p] != MUTE && current_alternative[p] / 4 == bank) return REFUSE;
    end
    return PERFORM;
  endfunction

  // A refused access completes at once, so it has the bound of a register access
  function automatic int coef_bound(int bank, int outcome);
    if (bist_active) return BOUND_NONE;
    if (lock_reg[bank]) return BOUND_LOCKED;
    if (outcome == REFUSE) return BOUND_REGISTER;
    return BOUND_COEF;
  endfunction

  task automatic coef_write(input int filter, input int tap, input logic [31:0] value);
    logic [31:0] unused;
    int outcome;
    outcome = bank_outcome(filter / 4);
    if (outcome == PERFORM) coef_write_bank = filter / 4;
    host_do(1'b1, coef_address(filter, tap), value, coef_bound(filter / 4, outcome), unused);
    coef_write_bank = NONE;
    if (outcome == PERFORM) begin
      coef_image[filter][tap] = value;
      coef_known[filter][tap] = 1'b1;
    end else begin
      error_flag = 1'b1;
    end
  endtask

  task automatic coef_read(input int filter, input int tap);
    logic [31:0] data;
    int outcome;
    outcome = bank_outcome(filter / 4);
    host_do(1'b0, coef_address(filter, tap), 32'h0, coef_bound(filter / 4, outcome), data);
    if (outcome == REFUSE) begin
      error_flag = 1'b1;
      if (data !== 32'h0) fail($sformatf("refused read of filter %0d tap %0d returns %08h", filter, tap, data));
    end else if (!coef_known[filter][tap]) begin
      fail($sformatf("bench: read-back of filter %0d tap %0d that was never written", filter, tap));
    end else if (data !== coef_image[filter][tap]) begin
      fail($sformatf("filter %0d tap %0d reads %08h, written %08h", filter, tap, data, coef_image[filter][tap]));
    end
  endtask

  // Random taps within a magnitude
  function automatic logic [31:0] random_tap(int scale);
    logic [15:0] real_part;
    logic [15:0] imag_part;
    real_part = 16'($signed($urandom_range(0, 2 * scale)) - scale);
    imag_part = 16'($signed($urandom_range(0, 2 * scale)) - scale);
    return {imag_part, real_part};
  endfunction

  task automatic load_random_filter(input int filter, input int scale);
    host_quick = 1'b1;
    for (int t = 0; t < FILTER_TAPS; t++) coef_write(filter, t, random_tap(scale));
    host_quick = 1'b0;
  endtask

  task automatic read_back_filter(input int filter);
    host_quick = 1'b1;
    for (int t = 0; t < FILTER_TAPS; t++) coef_read(filter, t);
    host_quick = 1'b0;
  endtask
