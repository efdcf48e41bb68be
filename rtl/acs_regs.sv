// Configuration and status registers

module acs_regs #(
  parameter int NUM_MACS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_req,
  input  logic             access_we,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  input  logic [3:0][5:0]  current_filter,
  input  logic [3:0]       current_mute,
  input  logic [3:0][7:0]  overrun_count,
  input  logic [3:0][15:0] peak,
  input  logic [3:0][31:0] side_upper,
  input  logic [3:0][31:0] side_lower,
  input  logic             error_sticky,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic             mbist_active,
  input  logic [12:0]      mbist_fail_bits,
  input  logic             coef_done,
  input  logic [31:0]      coef_rdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic [3:0]       path_enable,
  output logic             mon_enable,
  output logic [1:0]       decimation,
  output logic [3:0]       decay_shift,
  output logic [7:0]       lock,
  output logic             muted,
  output logic [7:0][15:0] threshold,
  output logic [15:0]      hysteresis,
  output logic [31:0]      energy_min,
  output logic [3:0]       auto_mode,
  output logic [3:0][2:0]  manual_bandwidth,
  output logic [3:0][1:0]  manual_offset,
  output logic             coef_req,
  output logic             coef_we,
  output logic [11:0]      coef_addr,
  output logic [31:0]      coef_wdata,
  output logic             error_clear,
  output logic [3:0]       status_clear,
  output logic             settings_written,
  output logic             clock_request
);

  // "ACS" and the product, which is the number of MACs
  localparam logic [31:0] ID_VALUE = {24'h41_4353, 8'(NUM_MACS)};
  localparam logic [3:0]  DECAY_MIN = 4'd4;
  localparam logic [3:0]  DECAY_RESET = 4'd8;
  localparam logic [15:0] HYST_RESET = 16'd630;
  localparam logic [31:0] EMIN_RESET = 32'h0001_0000;
  localparam logic [7:0][15:0] THRESH_RESET = {16'd11343, 16'd9452, 16'd8192, 16'd6932,
                                               16'd5671, 16'd4411, 16'd3151, 16'd1890};

  // Address fields

  logic       page_low;
  logic       coef_hit;
  logic       thresh_hit;
  logic       path_hit;
  logic       side_hit;
  logic [2:0] thresh_index;
  logic [1:0] path_index;
  logic [1:0] path_reg;
  logic [1:0] side_index;
  logic       side_lower_sel;

  assign page_low = access_addr[15:6] == 10'd0;
  assign coef_hit = access_addr[15:12] == 4'h1;
  assign thresh_hit = page_low & (access_addr[5:3] == 3'b010);
  assign path_hit = page_low & (access_addr[5:4] == 2'b10);
  assign side_hit = page_low & (access_addr[5:3] == 3'b110);
  assign thresh_index = access_addr[2:0];
  assign path_index = access_addr[3:2];
  assign path_reg = access_addr[1:0];
  assign side_index = access_addr[2:1];
  assign side_lower_sel = access_addr[0];

  // Select the read value

  logic [31:0] read_value;
  logic [31:0] path_value;

  always_comb begin
    case (path_reg)
      2'd0: path_value = {26'd0, manual_offset[path_index], manual_bandwidth[path_index], auto_mode[path_index]};
      2'd1: path_value = {16'd0, overrun_count[path_index], 1'b0, current_mute[path_index],
                          current_filter[path_index]};
      2'd2: path_value = {16'd0, peak[path_index]};
      default: path_value = '0;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (path_hit) begin
      read_value = path_value;
    end else if (thresh_hit) begin
      read_value = {16'd0, threshold[thresh_index]};
    end else if (side_hit) begin
      read_value = side_lower_sel ? side_lower[side_index] : side_upper[side_index];
    end else if (page_low) begin
      case (access_addr[5:0])
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = {20'd0, decay_shift, 1'b0, decimation, mon_enable, path_enable};
        6'h02: read_value = {24'd0, lock};
        6'h03: read_value = {28'd0, mbist_active, mbist_fail, mbist_done, muted};
        6'h04: read_value = {31'd0, error_sticky};
        6'h05: read_value = {19'd0, mbist_fail_bits};
        6'h08: read_value = {16'd0, hysteresis};
        6'h09: read_value = energy_min;
        default: read_value = '0;
      endcase
    end
  end

  // Decode the writes

  logic reg_write;
  logic ctrl_write;
  logic lock_write;
  logic error_write;
  logic hyst_write;
  logic emin_write;
  logic path_ctrl_write;
  logic path_status_write;
  logic [3:0] decay_value;

  assign reg_write = access_req & access_we & page_low;
  assign ctrl_write = reg_write & (access_addr[5:0] == 6'h01);
  assign lock_write = reg_write & (access_addr[5:0] == 6'h02);
  assign error_write = reg_write & (access_addr[5:0] == 6'h04);
  assign hyst_write = reg_write & (access_addr[5:0] == 6'h08);
  assign emin_write = reg_write & (access_addr[5:0] == 6'h09);
  assign path_ctrl_write = reg_write & path_hit & (path_reg == 2'd0);
  assign path_status_write = reg_write & path_hit & (path_reg == 2'd1);

  // Clamp the decay shift to its legal range
  assign decay_value = (access_wdata[11:8] < DECAY_MIN) ? DECAY_MIN : access_wdata[11:8];

  // Write the global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_enable <= '0;
      mon_enable <= 1'b0;
      decimation <= '0;
      decay_shift <= DECAY_RESET;
      lock <= '0;
      muted <= 1'b0;
      hysteresis <= HYST_RESET;
      energy_min <= EMIN_RESET;
    end else begin
      if (ctrl_write) begin
        path_enable <= access_wdata[3:0];
        mon_enable <= access_wdata[4];
        decimation <= access_wdata[6:5];
        decay_shift <= decay_value;
      end
      if (lock_write) begin
        lock <= access_wdata[7:0];
        muted <= &access_wdata[7:0];
      end
      if (hyst_write) begin
        hysteresis <= access_wdata[15:0];
      end
      if (emin_write) begin
        energy_min <= access_wdata;
      end
    end
  end

  // Write the bandwidth thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESH_RESET;
    end else if (reg_write && thresh_hit) begin
      threshold[thresh_index] <= access_wdata[15:0];
    end
  end

  // Write the path controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_mode <= '1;
      manual_bandwidth <= {4{3'd7}};
      manual_offset <= '0;
    end else if (path_ctrl_write) begin
      auto_mode[path_index] <= access_wdata[0];
      manual_bandwidth[path_index] <= access_wdata[3:1];
      manual_offset[path_index] <= access_wdata[5:4];
    end
  end

  // Pulse the clears and the controllers' wake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_clear <= 1'b0;
      status_clear <= '0;
      settings_written <= 1'b0;
    end else begin
      error_clear <= error_write & access_wdata[0];
      settings_written <= ctrl_write | lock_write | hyst_write | emin_write | (reg_write & thresh_hit) | path_ctrl_write;
      for (int p = 0; p < 4; p++) begin
        status_clear[p] <= path_status_write & (path_index == p[1:0]);
      end
    end
  end

  // Forward coefficient accesses to the engine

  logic coef_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      coef_pending <= 1'b0;
    end else begin
      coef_req <= access_req & coef_hit;
      if (access_req && coef_hit) begin
        coef_pending <= 1'b1;
      end else if (coef_done) begin
        coef_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_req && coef_hit) begin
      coef_we <= access_we;
      coef_addr <= access_addr[11:0];
      coef_wdata <= access_wdata;
    end
  end

  // Answer the access
  // Writes answer with zero read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= (access_req & ~coef_hit) | (coef_pending & coef_done);
      if (access_req && !coef_hit) begin
        access_rdata <= access_we ? 32'd0 : read_value;
      end else if (coef_pending && coef_done) begin
        access_rdata <= coef_we ? 32'd0 : coef_rdata;
      end
    end
  end

  // Keep the clock while a pulse or a coefficient access is out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
    end else begin
      clock_request <= access_req | coef_pending;
    end
  end

  // Check that the crossing sends one access at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(access_req && coef_pending))
        else $error("host access while a coefficient access is pending");
    end
  end

endmodule
