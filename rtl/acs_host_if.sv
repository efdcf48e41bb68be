// Host port and crossing

module acs_host_if (
  input  logic        hclk,
  input  logic        hclk_free,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        access_req,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        host_clock_request
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // Host side

  logic        host_req_q;
  logic        req_h;
  logic        ack_h;
  logic        core_ready_h;
  logic        host_start;
  logic        cross_we;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;

  // Core side

  core_state_t core_state;
  logic        ack_c;
  logic        req_c;
  logic        host_ready_c;
  logic        cancel;
  logic [2:0]  settle;
  logic        settled;
  logic        core_start;
  logic        core_answer;
  logic [31:0] read_data_c;

  // Register the request and the host gate enable
  always_ff @(posedge hclk_free or negedge hrst_n) begin
    if (!hrst_n) begin
      host_req_q <= 1'b0;
      host_clock_request <= 1'b0;
    end else begin
      host_req_q <= host_req;
      host_clock_request <= host_req_q | req_h | host_ack;
    end
  end

  // Synchronize the acknowledge and the core reset state
  acs_sync u_ack_sync (
    .clk   (hclk_free),
    .rst_n (hrst_n),
    .d     (ack_c),
    .q     (ack_h)
  );

  acs_sync u_core_ready_sync (
    .clk   (hclk_free),
    .rst_n (hrst_n),
    .d     (rst_n),
    .q     (core_ready_h)
  );

  // Start only on a clear acknowledge and a running core
  assign host_start = host_req_q & ~req_h & ~host_ack & ~ack_h & core_ready_h;

  // Capture the access at the port
  // The crossing registers have no reset so that a host reset never changes them under a core read.
  always_ff @(posedge hclk) begin
    if (host_start) begin
      cross_we <= host_we;
      cross_addr <= host_addr;
      cross_wdata <= host_wdata;
    end
  end

  // Run the four-phase handshake
  // A core reset drops ack_h but not host_ack, which waits for the host to release its request.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      req_h <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else if (host_start) begin
      req_h <= 1'b1;
    end else if (req_h && ack_h) begin
      req_h <= 1'b0;
      host_ack <= 1'b1;
      host_rdata <= read_data_c;
    end else if (host_ack && !host_req_q) begin
      host_ack <= 1'b0;
    end
  end

  // Synchronize the request and the host reset state
  acs_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_h),
    .q     (req_c)
  );

  acs_sync u_host_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hrst_n),
    .q     (host_ready_c)
  );

  // Hold off new accesses for eight cycles after a core reset
  // A short core reset can catch the host still taking read data from an acknowledge given just before
  // it, and a waiting request is performed again after the reset. The pause keeps read_data_c steady
  // until the host has sampled it.
  assign settled = &settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  assign core_start = (core_state == CORE_IDLE) & req_c & host_ready_c & settled;
  assign core_answer = (core_state == CORE_BUSY) & access_done & req_c & host_ready_c & ~cancel;

  // Sequence the core side of the access
  // An access whose request falls before it completes is finished but never answered, so a later
  // request can not take its result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      access_req <= 1'b0;
      ack_c <= 1'b0;
      cancel <= 1'b0;
    end else begin
      access_req <= core_start;
      case (core_state)
        CORE_IDLE: begin
          cancel <= 1'b0;
          if (core_start) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!req_c || !host_ready_c) begin
            cancel <= 1'b1;
          end
          if (core_answer) begin
            core_state <= CORE_ACK;
            ack_c <= 1'b1;
          end else if (access_done) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!req_c) begin
            core_state <= CORE_IDLE;
            ack_c <= 1'b0;
          end
        end
      endcase
    end
  end

  // Copy the held request into core registers
  always_ff @(posedge clk) begin
    if (core_start) begin
      access_we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // Keep the read data for the host
  always_ff @(posedge clk) begin
    if (core_answer) begin
      read_data_c <= access_rdata;
    end
  end

endmodule
