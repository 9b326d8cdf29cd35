// Encoder trigger source
`timescale 1ns/1ps
`default_nettype none

module trigger_source #(
  parameter real PULSE_WIDTH = 100.0
) (
  output logic trigger
);

  int pulses = 0;
  realtime last_pulse = 0.0;

  initial trigger = 0;

  // Pulse after a delay in ns
  task automatic fire(input real delay);
    #(delay);
    trigger = 1;
    last_pulse = $realtime;
    pulses++;
    #(PULSE_WIDTH);
    trigger = 0;
  endtask

  // Pulse at a random time in a window, at 1 ps steps, so the edge falls anywhere in a core cycle
  task automatic fire_random(input real earliest, input real latest);
    int unsigned steps;
    steps = $urandom_range(int'((latest - earliest) * 1000.0), 0);
    fire(earliest + steps / 1000.0);
  endtask

endmodule

`default_nettype wire
