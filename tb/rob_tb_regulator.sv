module rob_tb_regulator (
  input  logic enable,
  input  logic force_low,
  input  int   rise_ns,
  input  int   fall_ns,
  output logic good
);

  real high_since = 0.0;
  real low_since = 0.0;
  logic enable_seen = 0;
  logic rail_good = 0;

  // The rail comes up rise_ns after the request and, like a real regulator with
  // its output capacitance, stays good until the request has been low for fall_ns.
  always #2.5 begin
    if (enable !== enable_seen) begin
      enable_seen = enable;
      if (enable === 1'b1) begin
        high_since = $realtime;
      end else begin
        low_since = $realtime;
      end
    end
    if (enable_seen === 1'b1 && $realtime - high_since >= real'(rise_ns)) begin
      rail_good = 1;
    end
    if (enable_seen !== 1'b1 && $realtime - low_since >= real'(fall_ns)) begin
      rail_good = 0;
    end
  end

  // force_low stands for a rail failure or a glitch on the good signal, whatever the request
  assign good = rail_good & (force_low !== 1'b1);

endmodule
