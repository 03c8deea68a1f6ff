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
