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
  int burst_phase = 0;
  int unsigned cycle = 0;
  int low_left = 0;

  initial texel_ready = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (low_left > 0) begin
      texel_ready <= 1'b0;
      low_left = low_left - 1;
    end else if (burst_period > 0) begin
      texel_ready <= (int'((cycle + burst_phase) % burst_period) >= burst_low);
    end else begin
      texel_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic set_random(input int percent);
    burst_period = 0;
    ready_percent = percent;
  endtask

  // the low cycles start where (cycle + phase) is a multiple of the period
  task automatic set_bursts(input int low, input int period, input int phase = 0);
    burst_low = low;
    burst_period = period;
    burst_phase = phase;
  endtask

  // ready low for a number of edges from the next one, then the pattern again
  task automatic stall(input int cycles);
    low_left = cycles;
  endtask

endmodule
