// Bandwidth controller

module acs_bw_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart,
  input  logic            auto_mode,
  input  logic [2:0]      manual_bandwidth,
  input  logic [1:0]      manual_offset,
  input  logic [7:0][15:0] threshold,
  input  logic [15:0]     hysteresis,
  input  logic [31:0]     energy_min,
  input  logic [7:0]      lock,
  input  logic [15:0]     peak,
  input  logic            peak_strobe,
  input  logic [31:0]     side_upper,
  input  logic [31:0]     side_lower,
  input  logic            publish,
  output logic [5:0]      next_filter,
  output logic            next_mute
);

  logic [2:0] bandwidth;
  logic [1:0] offset;

  // Compare the peak against the thresholds
  logic [2:0] need;
  logic [16:0] peak_with_margin;
  logic [15:0] narrower_threshold;
  logic narrower_fits;

  always_comb begin
    need = 3'd7;
    for (int b = 7; b >= 0; b--) begin
      if (peak <= threshold[b]) begin
        need = 3'(b);
      end
    end
  end

  assign peak_with_margin = {1'b0, peak} + {1'b0, hysteresis};
  assign narrower_threshold = threshold[bandwidth - 3'd1];
  assign narrower_fits = (bandwidth != 3'd0) & (peak_with_margin < {1'b0, narrower_threshold});

  logic strobe_q;
  logic [2:0] need_q;
  logic narrower_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      need_q <= 3'd7;
      narrower_q <= 1'b0;
    end else begin
      strobe_q <= peak_strobe & ~restart;
      if (peak_strobe) begin
        need_q <= need;
        narrower_q <= narrower_fits;
      end
    end
  end

  // Judge the neighbours from the side energies
  logic upper_present;
  logic lower_present;
  logic upper_strong;
  logic lower_strong;
  logic [1:0] offset_wanted;

  assign upper_present = side_upper > energy_min;
  assign lower_present = side_lower > energy_min;
  assign upper_strong = upper_present & ({2'b00, side_upper} > {side_lower, 2'b00});
  assign lower_strong = lower_present & ({2'b00, side_lower} > {side_upper, 2'b00});

  always_comb begin
    if (upper_strong) begin
      offset_wanted = 2'd1;
    end else if (lower_strong) begin
      offset_wanted = 2'd2;
    end else if (upper_present & lower_present) begin
      offset_wanted = 2'd3;
    end else begin
      offset_wanted = 2'd0;
    end
  end

  // Update the requested bandwidth and offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bandwidth <= 3'd7;
      offset <= 2'd0;
    end else if (restart) begin
      bandwidth <= auto_mode ? 3'd7 : manual_bandwidth;
      offset <= auto_mode ? 2'd0 : manual_offset;
    end else if (!auto_mode) begin
      bandwidth <= manual_bandwidth;
      offset <= manual_offset;
    end else begin
      if (strobe_q) begin
        if (need_q > bandwidth) begin
          bandwidth <= need_q;
        end else if (narrower_q) begin
          bandwidth <= bandwidth - 3'd1;
        end
      end
      if (publish) begin
        offset <= offset_wanted;
      end
    end
  end

  // Move off locked banks: next wider unlocked, else next narrower unlocked, else mute
  logic [2:0] wider;
  logic wider_found;
  logic [2:0] narrower;
  logic [2:0] effective;

  always_comb begin
    wider = 3'd7;
    wider_found = 1'b0;
    for (int b = 7; b >= 0; b--) begin
      if ((3'(b) > bandwidth) & ~lock[b]) begin
        wider = 3'(b);
        wider_found = 1'b1;
      end
    end
  end

  always_comb begin
    narrower = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if ((3'(b) < bandwidth) & ~lock[b]) begin
        narrower = 3'(b);
      end
    end
  end

  always_comb begin
    if (~lock[bandwidth]) begin
      effective = bandwidth;
    end else if (wider_found) begin
      effective = wider;
    end else begin
      effective = narrower;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_filter <= 6'd28;
      next_mute <= 1'b0;
    end else begin
      next_filter <= {1'b0, effective, offset};
      next_mute <= &lock;
    end
  end

endmodule
