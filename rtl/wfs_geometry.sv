// ============================================================================
// wfs_geometry.sv : pair delay and gain pipeline
// ============================================================================
module wfs_geometry
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pair in, driver entry straight from the table
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_driver,

  // Object of the current slot
  input  logic [4:0]  obj_index,
  input  logic [18:0] obj_x,
  input  logic [18:0] obj_y,
  input  logic [18:0] obj_z,
  input  logic [15:0] obj_gain,
  input  logic [15:0] obj_bulk,

  // Pair out
  output logic        out_valid,
  output logic [4:0]  out_obj,
  output logic [9:0]  out_delay,
  output logic [7:0]  out_frac,
  output logic [15:0] out_gain,
  output logic        out_clamped,
  output logic        out_live
);

  localparam int DIV_STEPS    = 16;
  localparam int ROOT_STEPS   = 24;
  localparam int OPERAND_LAST = 19;

  // Stage numbers below count from the input cycle (stage 1). The outputs
  // are registers loaded at the end of stage 28.

  // ==========================================================================
  // Stage 1: distance per axis
  // ==========================================================================
  logic [2:0][18:0] position;
  logic [2:0][18:0] magnitude_next;
  logic             ahead_next;

  assign position = {obj_z, obj_y, obj_x};

  // Both differences are formed, so the magnitude needs no negation after
  // the subtraction. The driver entry comes straight from the macro.
  for (genvar a = 0; a < 3; a++) begin : axis
    logic [19:0] driver;
    logic [19:0] object;
    logic [19:0] forward;
    logic [19:0] backward;

    assign driver            = {{4{in_driver[16*a+15]}}, in_driver[16*a +: 16]};
    assign object            = {position[a][18], position[a]};
    assign forward           = driver - object;
    assign backward          = object - driver;
    assign magnitude_next[a] = forward[19] ? backward[18:0] : forward[18:0];
  end

  assign ahead_next = axis[1].backward[19];

  logic [2:0][18:0] magnitude;
  logic             ahead;
  logic [15:0]      taper;
  logic [15:0]      slot_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude <= '0;
      ahead     <= 1'b0;
      taper     <= '0;
      slot_gain <= '0;
    end else begin
      magnitude <= magnitude_next;
      ahead     <= ahead_next;
      taper     <= in_driver[63:48];
      if (in_first) begin
        slot_gain <= obj_gain;
      end
    end
  end

  // ==========================================================================
  // Stage 2: partial products
  // ==========================================================================
  logic [2:0][17:0] square_high;
  logic [2:0][18:0] square_cross;
  logic [2:0][19:0] square_low;
  logic [23:0]      weight_low;
  logic [23:0]      weight_high;
  logic [18:0]      dividend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_high  <= '0;
      square_cross <= '0;
      square_low   <= '0;
      weight_low   <= '0;
      weight_high  <= '0;
      dividend     <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        square_high[a]  <= magnitude[a][18:10] * magnitude[a][18:10];
        square_cross[a] <= magnitude[a][18:10] * magnitude[a][9:0];
        square_low[a]   <= magnitude[a][9:0] * magnitude[a][9:0];
      end
      weight_low  <= slot_gain * taper[7:0];
      weight_high <= slot_gain * taper[15:8];
      dividend    <= magnitude[1];
    end
  end

  // ==========================================================================
  // Stage 3: sum of squares, driver weight
  // ==========================================================================
  logic [39:0] distance_sq_next;
  logic [31:0] weight_product;
  logic [16:0] weight;
  logic [18:0] dividend_held;

  always_comb begin
    distance_sq_next = '0;
    for (int a = 0; a < 3; a++) begin
      distance_sq_next = distance_sq_next + 40'({square_high[a], 20'b0}) + 40'({square_cross[a], 11'b0}) + 40'(square_low[a]);
    end
  end

  assign weight_product = {weight_high, 8'b0} + 32'(weight_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight        <= '0;
      dividend_held <= '0;
    end else begin
      weight        <= weight_product[31:15];
      dividend_held <= dividend;
    end
  end

  // Sum of squares, carried while division and root read it. The root takes
  // two bits a step, so the copies after the division shrink.
  for (genvar j = 0; j <= OPERAND_LAST; j++) begin : operand
    localparam int W = (j < DIV_STEPS) ? 40 : 40 - 2 * j;

    logic [W-1:0] value;

    if (j == 0) begin : load
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= distance_sq_next;
        end
      end
    end else begin : shift
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= operand[j-1].value[W-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Stages 4 to 19: falloff division, one quotient bit a stage
  // ==========================================================================
  // No saturation test is needed. When (dy << 11) >= s the remainder never
  // drops below s, so every step fits and the quotient comes out as 65535.
  // The low 27 dividend bits are zero, so each step shifts in a zero.
  for (genvar k = 0; k < DIV_STEPS; k++) begin : divide
    logic [40:0] shifted;
    logic [40:0] difference;
    logic        fits;
    logic [k:0]  quotient;

    if (k == 0) begin : start
      assign shifted = {10'b0, dividend_held, 12'b0};
    end else begin : step
      assign shifted = {divide[k-1].carry.remainder, 1'b0};
    end

    assign difference = shifted - {1'b0, operand[k].value};
    assign fits       = ~difference[40];

    if (k < DIV_STEPS - 1) begin : carry
      logic [39:0] remainder;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          remainder <= '0;
        end else begin
          remainder <= fits ? difference[39:0] : shifted[39:0];
        end
      end
    end

    if (k == 0) begin : first_bit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= fits;
        end
      end
    end else begin : next_bit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= {divide[k-1].quotient, fits};
        end
      end
    end
  end

  // ==========================================================================
  // Stages 4 to 27: distance root, one bit a stage
  // ==========================================================================
  // Restoring square root of s << 8. After step j the root has j+1 bits and
  // the remainder, at most twice the root, fits in j+2 bits.
  for (genvar j = 0; j < ROOT_STEPS; j++) begin : root
    logic [1:0]   digits;
    logic [j+2:0] partial;
    logic [j+1:0] trial;
    logic [j+3:0] difference;
    logic         fits;
    logic [j:0]   value;

    if (j <= OPERAND_LAST) begin : radicand
      assign digits = operand[j].value[39-2*j -: 2];
    end else begin : padding
      assign digits = 2'b00;
    end

    if (j == 0) begin : start
      assign partial = {1'b0, digits};
      assign trial   = 2'b01;
    end else begin : step
      assign partial = {root[j-1].carry.remainder, digits};
      assign trial   = {root[j-1].value, 2'b01};
    end

    assign difference = {1'b0, partial} - {2'b0, trial};
    assign fits       = ~difference[j+3];

    if (j < ROOT_STEPS - 1) begin : carry
      logic [j+1:0] remainder;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          remainder <= '0;
        end else begin
          remainder <= fits ? difference[j+1:0] : partial[j+1:0];
        end
      end
    end

    if (j == 0) begin : first_bit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= fits;
        end
      end
    end else begin : next_bit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= {root[j-1].value, fits};
        end
      end
    end
  end

  // ==========================================================================
  // Side data
  // ==========================================================================
  logic        valid_late;
  logic        first_late;
  logic        ahead_late;
  logic [16:0] weight_late;

  wfs_pipe_delay #(.WIDTH(1), .DEPTH(27)) u_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (in_valid),
    .out   (valid_late)
  );

  wfs_pipe_delay #(.WIDTH(1), .DEPTH(26)) u_first (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (in_first),
    .out   (first_late)
  );

  wfs_pipe_delay #(.WIDTH(1), .DEPTH(18)) u_ahead (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (ahead),
    .out   (ahead_late)
  );

  wfs_pipe_delay #(.WIDTH(17), .DEPTH(16)) u_weight (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (weight),
    .out   (weight_late)
  );

  // ==========================================================================
  // Stages 20 and 21: pair gain
  // ==========================================================================
  logic [15:0] falloff;
  logic [24:0] gain_low;
  logic [24:0] gain_high;
  logic [32:0] gain_product;
  logic [15:0] gain_early;
  logic [15:0] gain_late;

  // The quotient means nothing for dy <= 0, where the falloff is zero.
  assign falloff = ahead_late ? divide[DIV_STEPS-1].quotient : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_low  <= '0;
      gain_high <= '0;
    end else begin
      gain_low  <= weight_late * falloff[7:0];
      gain_high <= weight_late * falloff[15:8];
    end
  end

  assign gain_product = {gain_high, 8'b0} + 33'(gain_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_early <= '0;
    end else begin
      gain_early <= (gain_product[32:31] != 2'b00) ? 16'hffff : gain_product[30:15];
    end
  end

  wfs_pipe_delay #(.WIDTH(16), .DEPTH(6)) u_gain (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (gain_early),
    .out   (gain_late)
  );

  // ==========================================================================
  // Stage 28: integer delay, clamp, outputs
  // ==========================================================================
  logic [15:0] slot_bulk;
  logic [4:0]  slot_obj;
  logic        slot_live;

  // Bulk, index and gain are taken again when the slot's first pair reaches
  // stage 27, so the object inputs must hold for 27 cycles of every slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_bulk <= '0;
      slot_obj  <= '0;
      slot_live <= 1'b0;
    end else if (first_late) begin
      slot_bulk <= obj_bulk;
      slot_obj  <= obj_index;
      slot_live <= (obj_gain != 16'd0);
    end
  end

  logic [23:0] distance;
  logic [16:0] whole;
  logic        early;
  logic        late;

  assign distance = root[ROOT_STEPS-1].value;
  assign whole    = {1'b0, distance[23:8]} - {1'b0, slot_bulk};
  assign early    = whole[16];
  assign late     = !whole[16] && (whole[15:0] > 16'(DMAX));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_obj     <= '0;
      out_delay   <= '0;
      out_frac    <= '0;
      out_gain    <= '0;
      out_clamped <= 1'b0;
      out_live    <= 1'b0;
    end else begin
      out_valid   <= valid_late;
      out_obj     <= slot_obj;
      out_delay   <= early ? 10'd0 : late ? 10'(DMAX) : whole[9:0];
      out_frac    <= (early || late) ? 8'd0 : distance[7:0];
      out_gain    <= (early || late) ? 16'd0 : gain_late;
      out_clamped <= early || late;
      out_live    <= slot_live;
    end
  end

endmodule
