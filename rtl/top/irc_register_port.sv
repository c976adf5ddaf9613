// Register port, reg_clk side

module irc_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        clk_reset,
  output logic        cross_request,
  output logic        cross_write,
  output logic [5:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_rdata
);

  localparam logic [5:0] ADDRESS_PORT_STATUS = 6'h07;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        acknowledge;
  logic        clk_in_reset;
  logic        acknowledge_register;
  logic        reset_error;
  logic        start;
  logic        local_access;
  logic        drop_access;
  logic        cross_done;
  logic        cross_drop;
  logic        hold_clock;
  logic        rdata_clock;
  logic        rdata_load;
  logic [31:0] rdata_next;

  // Register the request
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Synchronize the acknowledge from the clk domain
  irc_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_synchronizer (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge)
  );

  // Synchronize the clk domain's reset
  // This synchronizer is not reset, so that its view of the clk domain is valid in the first cycle after reg_rst_n.
  irc_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_clk_reset_synchronizer (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (clk_reset),
    .data_out (clk_in_reset)
  );

  // Decide how a new access completes
  // An access starts only while reg_req is still high, so that its fields are those of the request that was
  // registered: a master reset with reg_rst_n lets go of reg_req and may already drive its next access's fields.
  assign start        = (state == STATE_IDLE) & request & reg_req & ~acknowledge;
  assign local_access = start & (reg_addr == ADDRESS_PORT_STATUS);
  assign drop_access  = start & ~local_access & clk_in_reset;
  assign cross_done   = (state == STATE_WAIT) & acknowledge;
  assign cross_drop   = (state == STATE_WAIT) & ~acknowledge & clk_in_reset;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state                <= STATE_IDLE;
      cross_request        <= 1'b0;
      acknowledge_register <= 1'b0;
      reset_error          <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (local_access || drop_access) begin
            state                <= STATE_DONE;
            acknowledge_register <= 1'b1;
          end else if (start) begin
            state         <= STATE_WAIT;
            cross_request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (cross_done || cross_drop) begin
            state                <= STATE_DONE;
            cross_request        <= 1'b0;
            acknowledge_register <= 1'b1;
          end
        end
        STATE_DONE: begin
          if (!request) begin
            state                <= STATE_IDLE;
            acknowledge_register <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
      if (drop_access || cross_drop) begin
        reset_error <= 1'b1;
      end else if (local_access && reg_write && reg_wdata[0]) begin
        reset_error <= 1'b0;
      end
    end
  end

  assign reg_ack = acknowledge_register & ~reg_reset;

  // Hold the access for the clk domain
  // The held fields are not reset, so that a reset of reg_clk never changes them while the clk domain samples them.
  irc_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start & ~local_access & ~drop_access),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    cross_write <= reg_write;
    cross_addr  <= reg_addr;
    cross_wdata <= reg_wdata;
  end

  // Return read data, zero after a write or a dropped access
  always_comb begin
    rdata_next = 32'd0;
    if (local_access && !reg_write) begin
      rdata_next = {31'd0, reset_error};
    end else if (cross_done && !cross_write) begin
      rdata_next = cross_rdata;
    end
  end

  assign rdata_load = local_access | drop_access | cross_done | cross_drop;

  irc_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .reset       (reg_reset),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reg_reset) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  // Check that no access completes in reset
  assert property (@(posedge reg_clk) (reg_reset !== 1'b1) || (reg_ack === 1'b0));

endmodule
