// ============================================================================
// wfs_pair_ref_pkg.sv : pair arithmetic reference for the unit benches
// ============================================================================
package wfs_pair_ref_pkg;
  import wfs_pkg::*;

  typedef struct {
    logic [4:0]         index;
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic signed [18:0] z;
    logic [15:0]        gain;
    logic [15:0]        bulk;
  } object_t;

  typedef struct {
    logic [4:0]  obj;
    logic [9:0]  delay;
    logic [7:0]  frac;
    logic [15:0] gain;
    logic        clamped;
    logic        live;
    longint      distance_sq;
    longint      dy;
  } geometry_t;

  // Floating-point start, then exact correction
  function automatic longint isqrt(longint n);
    longint r;
    r = longint'($floor($sqrt(real'(n))));
    while (r * r > n) begin
      r = r - 1;
    end
    while ((r + 1) * (r + 1) <= n) begin
      r = r + 1;
    end
    return r;
  endfunction

  function automatic geometry_t geometry(object_t obj, logic [63:0] entry);
    geometry_t res;
    longint    dx;
    longint    dy;
    longint    dz;
    longint    s;
    longint    r8;
    longint    t;
    longint    whole;
    longint    phi;
    longint    falloff;
    longint    weight;
    longint    gain;
    logic      clamped;

    dx = longint'($signed(entry[15:0])) - longint'(obj.x);
    dy = longint'($signed(entry[31:16])) - longint'(obj.y);
    dz = longint'($signed(entry[47:32])) - longint'(obj.z);
    s  = dx * dx + dy * dy + dz * dz;
    r8 = isqrt(s <<< 8);
    t  = r8 - (longint'(obj.bulk) <<< 8);
    whole   = t >>> 8;
    phi     = t & 255;
    clamped = (whole < 0) || (whole > longint'(DMAX));
    if (whole < 0) begin
      whole = 0;
      phi   = 0;
    end
    if (whole > longint'(DMAX)) begin
      whole = longint'(DMAX);
      phi   = 0;
    end

    if (dy <= 0) begin
      falloff = 0;
    end else begin
      falloff = (dy <<< 27) / s;
      if (falloff > 65535) begin
        falloff = 65535;
      end
    end
    weight = (longint'(obj.gain) * longint'(entry[63:48])) >>> 15;
    gain   = (weight * falloff) >>> 15;
    if (gain > 65535) begin
      gain = 65535;
    end
    if (clamped) begin
      gain = 0;
    end

    res.obj         = obj.index;
    res.delay       = 10'(whole);
    res.frac        = 8'(phi);
    res.gain        = 16'(gain);
    res.clamped     = clamped;
    res.live        = (obj.gain != 0);
    res.distance_sq = s;
    res.dy          = dy;
    return res;
  endfunction

  function automatic longint saturate24(longint value);
    if (value > longint'(8388607)) begin
      return 8388607;
    end
    if (value < -longint'(8388608)) begin
      return -8388608;
    end
    return value;
  endfunction

  // Interpolated and scaled contribution of one pair
  function automatic longint contribution(logic [WIN_BITS-1:0] window, logic [63:0] coef, logic [15:0] gain);
    longint total;
    longint sample;
    total = 0;
    for (int k = 0; k < TAPS; k++) begin
      total = total + longint'($signed(coef[16*k +: 16])) * longint'($signed(window[24*k +: 24]));
    end
    sample = saturate24(total >>> 14);
    return (sample * longint'(gain)) >>> 15;
  endfunction

endpackage
