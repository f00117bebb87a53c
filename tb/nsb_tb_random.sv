// Random number streams of the testbench, one for each process.
package nsb_tb_random;

// STREAM NUMBERS
localparam int STREAM_STIMULUS = 1;         // the run's own sequence
localparam int STREAM_WORKLOAD = 2;         // the workload's offering process
localparam int STREAM_HANDSHAKE = 3;        // doorbell gaps and msix_ready
localparam int STREAM_HOST_MEMORY = 4;
localparam int STREAM_DISK = 16;            // plus the port number

// SplitMix64, so that every stream depends only on the run's seed and its own number.
class random_stream;
  longint unsigned state;

  function new(int stream);
    longint unsigned seed;
    seed = 0;
    void'($value$plusargs("verilator+seed+%d", seed));
    state = seed * 64'hD1B5_4A32_D192_ED03 ^ longint'(stream) * 64'h9E37_79B9_7F4A_7C15;
    void'(draw());
  endfunction

  function int unsigned draw();
    longint unsigned mixed;
    state += 64'h9E37_79B9_7F4A_7C15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[63:32];
  endfunction

  // Uniform in [0, limit) for small limits
  function int unsigned below(int unsigned limit);
    return draw() % limit;
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction
endclass

endpackage
