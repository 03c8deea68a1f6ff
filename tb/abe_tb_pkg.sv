`timescale 1ns/1ps
// Shared bench types and error reporting
package abe_tb_pkg;

  int error_count = 0;
  int error_limit = 30;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("[%0t] BENCH ERROR: %s", $time, message);
    if (error_count == error_limit) $display("BENCH ERROR: further errors are counted but not printed");
  endfunction

  // Staging figures of the credit run. Only the staging probe counts them,
  // and it is bound into the RTL alone, because a netlist keeps no staging
  // module.
  bit staging_probed = 0;
  int staging_deepest = 0;
  longint staging_threshold_cycles = 0;
  longint staging_reserve_cycles = 0;
  longint staging_stall_cycles = 0;
  longint staging_stall_episodes = 0;

  // Credit pulses that reached the staging's count at 1023, with no beat
  // issued at that edge (a drop) and with one (a meeting)
  longint staging_full_drops = 0;
  longint staging_full_meetings = 0;

  // xorshift generator, so that every simulator draws the same stimulus
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random32());
  endfunction

  // uniform in [low, high]
  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // A generator of its own for each thread of a bench. A thread then draws
  // the same values whatever order a simulator gives the threads within a
  // time step, so a seed replays in every simulator.
  class random_stream;

    longint unsigned state;

    // splitmix64 of the seed and the stream number gives unrelated states
    function new(int seed, int stream);
      longint unsigned mix;
      mix = 64'(unsigned'(seed)) * 64'h9E37_79B9_7F4A_7C15 + 64'(unsigned'(stream)) * 64'hD1B5_4A32_D192_ED03;
      mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
      mix = mix ^ (mix >> 31);
      state = mix == 0 ? 64'd1 : mix;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

  endclass

  typedef struct {
    int tag;
    int head;
    bit sink;
    bit last_use;
    int beats;
    int generation;
    int pass;
  } row_t;

  typedef struct {
    int tag;
    logic [31:0] l;
    logic [31:0] d;
    int previous_release;
  } stats_t;

  // One sink-store access as the APB master saw it
  typedef enum int {
    ACCESS_WRITE_S,
    ACCESS_WRITE_G,
    ACCESS_READ_S,
    ACCESS_READ_G,
    ACCESS_MAYBE_WRITE_S,
    ACCESS_MAYBE_WRITE_G
  } access_kind_t;

  typedef struct {
    access_kind_t kind;
    logic [31:0] value;
    realtime setup_time;
    realtime done_time;
  } sink_access_t;

  typedef struct {
    logic [31:0] l;
    logic [31:0] d;
    realtime accept_time;
    realtime output_time;
    bit output_seen;
    int row;
  } sink_update_t;

endpackage
