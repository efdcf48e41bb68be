// Memory BIST controller

module acs_mbist (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        engine_idle,
  input  logic        monitor_idle,
  input  logic        coef_busy,
  input  logic [12:0] bist_fail_bits,
  output logic        bist_hold,
  output logic        bist_restart,
  output logic        bist_en,
  output logic        bist_port_b,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_clear,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        clock_request
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_QUIET,
    STATE_ENTER,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE,
    STATE_STOP,
    STATE_LEAVE,
    STATE_RELEASE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic       enable_sync;
  logic [2:0] element;
  logic [7:0] count;
  logic       second_op;
  logic       op_write;
  logic       two_ops;
  logic       descending;
  logic       last_op;
  logic       element_end;
  logic       read_d1;
  logic       expect_d1;

  // Synchronize the BIST request
  acs_sync u_enable_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable_sync)
  );

  // Keep the clock while requested or busy
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
    end else begin
      clock_request <= enable_sync | (state != STATE_IDLE);
    end
  end

  // Decode the March C- element
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Writes store element[0] and reads expect its inverse.
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign op_write = (element == 3'd0) | (two_ops & second_op);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = (count == 8'hff) & (second_op | ~two_ops);
  assign last_op = element_end & (element == LAST_ELEMENT);

  // Sequence entry, March and exit
  // A macro takes no access in the cycle before, of and after a BIST_EN change. QUIET and ENTER
  // leave the enables low, and the first RUN cycle is idle because the operation is registered.
  // STOP, LEAVE and RELEASE do the same on the way out. The idle flags are sampled only after the
  // hold has been visible to the engine and the monitor for four cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      bist_hold <= 1'b0;
      bist_restart <= 1'b0;
      bist_clear <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      element <= '0;
      count <= '0;
      second_op <= 1'b0;
    end else begin
      bist_restart <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (enable_sync) begin
            state <= STATE_HOLD;
            bist_hold <= 1'b1;
            count <= '0;
          end
        end
        STATE_HOLD: begin
          if (!enable_sync) begin
            state <= STATE_RELEASE;
          end else if (count[2] && engine_idle && monitor_idle && !coef_busy) begin
            state <= STATE_QUIET;
            bist_clear <= 1'b1;
            mbist_fail <= 1'b0;
          end else if (!count[2]) begin
            count <= count + 8'd1;
          end
        end
        STATE_QUIET: begin
          state <= STATE_ENTER;
        end
        STATE_ENTER: begin
          state <= STATE_RUN;
          element <= '0;
          count <= '0;
          second_op <= 1'b0;
        end
        STATE_RUN: begin
          if (!enable_sync) begin
            state <= STATE_STOP;
          end else if (last_op) begin
            state <= STATE_DRAIN;
            count <= '0;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count <= count + 8'd1;
            if (element_end) begin
              element <= element + 3'd1;
            end
          end
        end
        STATE_DRAIN: begin
          if (!enable_sync) begin
            state <= STATE_STOP;
          end else if (count[3] && !bist_port_b) begin
            state <= STATE_RUN;
            element <= '0;
            count <= '0;
            second_op <= 1'b0;
          end else if (count[3]) begin
            state <= STATE_DONE;
            mbist_done <= 1'b1;
            mbist_fail <= |bist_fail_bits;
          end else begin
            count <= count + 8'd1;
          end
        end
        STATE_DONE: begin
          if (!enable_sync) begin
            state <= STATE_STOP;
            mbist_done <= 1'b0;
          end
        end
        STATE_STOP: begin
          state <= STATE_LEAVE;
        end
        STATE_LEAVE: begin
          state <= STATE_RELEASE;
        end
        default: begin
          state <= STATE_IDLE;
          bist_hold <= 1'b0;
          bist_restart <= 1'b1;
          mbist_done <= 1'b0;
        end
      endcase
    end
  end

  assign mbist_active = bist_hold;

  // Drive BIST_EN and the port select
  // These and the March operation reach the macro pins, so the reset clears them at a
  // clock edge and never between edges. BIST_EN falls one edge after the enables, so
  // that no macro sees an access at the edge before its change.
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= ~rst_n;
    if (!rst_n) begin
      if (reset_seen_q) begin
        bist_en <= 1'b0;
      end
      bist_port_b <= 1'b0;
    end else begin
      if (state == STATE_QUIET) begin
        bist_en <= 1'b1;
      end else if (state == STATE_STOP) begin
        bist_en <= 1'b0;
      end
      if (state == STATE_ENTER) begin
        bist_port_b <= 1'b0;
      end else if (state == STATE_DRAIN && enable_sync && count[3] && !bist_port_b) begin
        bist_port_b <= 1'b1;
      end
    end
  end

  // Drive the March operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
    end else if (state == STATE_RUN && enable_sync) begin
      bist_men <= 1'b1;
      bist_wen <= op_write;
      bist_ren <= ~op_write;
      bist_addr <= descending ? ~count : count;
      bist_pattern <= op_write ? element[0] : ~element[0];
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  // Delay the compare to the output register
  // A read driven here is taken by the macro at the next edge and lands in its output register one
  // edge later, so the compare strobe follows bist_ren by two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      expect_d1 <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      read_d1 <= bist_men & bist_ren;
      expect_d1 <= bist_pattern;
      bist_compare <= read_d1;
      bist_expect <= expect_d1;
    end
  end

endmodule
