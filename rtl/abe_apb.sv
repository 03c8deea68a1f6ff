// APB slave in apb_clk. STATUS and errors are answered from this side alone;
// a sink-store access raises a four-phase request into clk and completes when
// the acknowledge is seen. An access to the store while the core domain is in
// reset, or when it enters reset during the access, completes with an error.
module abe_apb (
  input  logic        apb_clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain
  input  logic        core_ready,
  input  logic        credit_overflow,
  output logic        request,
  output logic        request_write,
  output logic        request_partial,
  output logic [6:0]  request_head,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  // Core domain status and acknowledge, seen in apb_clk
  logic core_up;
  logic credit_overflow_seen;
  logic acknowledge_seen;

  abe_sync core_ready_sync (
    .clk(apb_clk),
    .d(core_ready),
    .q(core_up)
  );

  abe_sync credit_overflow_sync (
    .clk(apb_clk),
    .d(credit_overflow),
    .q(credit_overflow_seen)
  );

  abe_sync acknowledge_sync (
    .clk(apb_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Address decode
  logic status_read;
  logic store_access;

  assign status_read = apb_paddr[11:2] == 10'd0 && !apb_pwrite;
  assign store_access = apb_paddr[11:10] == 2'b01;

  // Access sequence. A store access waits in IDLE until the acknowledge of the
  // previous one is seen low, also after a reset of this side alone.
  state_t      state;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && status_read) begin
            state <= DONE;
            ready_q <= 1'b1;
            read_data_q <= {30'd0, credit_overflow_seen, core_up};
          end else if (apb_psel && (!store_access || !core_up)) begin
            state <= DONE;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (apb_psel && !acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_up) begin
            state <= DONE;
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= DONE;
            request <= 1'b0;
            ready_q <= 1'b1;
            read_data_q <= request_write ? 32'd0 : acknowledge_data;
          end
        end
        default: begin
          state <= IDLE;
          ready_q <= 1'b0;
          error_q <= 1'b0;
          read_data_q <= '0;
        end
      endcase
    end
  end

  // Request fields, held while the request is high
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && apb_psel) begin
      request_write <= apb_pwrite;
      request_partial <= apb_paddr[2];
      request_head <= apb_paddr[9:3];
      request_data <= apb_pwdata;
    end
  end

  // Outputs fall at the edge that enters reset
  assign apb_pready = ready_q && rst_n;
  assign apb_pslverr = error_q && rst_n;
  assign apb_prdata = read_data_q & {32{rst_n}};

endmodule
