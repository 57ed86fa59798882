module tb_filter_model (
  input  logic clk,
  output logic texel_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ready pattern: a random share, or bursts low at the start of each period
  int ready_percent = 100;
  int burst_low = 0;
  int burst_period = 0;
  int unsigned cycle = 0;

  initial texel_ready = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (burst_period > 0) begin
      texel_ready <= (int'(cycle % burst_period) >= burst_low);
    end else begin
      texel_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic set_random(input int percent);
    burst_period = 0;
    ready_percent = percent;
  endtask

  task automatic set_bursts(input int low, input int period);
    burst_low = low;
    burst_period = period;
  endtask

endmodule
