// Register file, clk side

module irc_register_file #(
  parameter int CELLS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [5:0]  cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_acknowledge,
  output logic [31:0] cross_rdata,

  output logic        pause,
  input  logic        clamp_seen,
  input  logic        residual_framing,
  input  logic        channel_framing,
  input  logic        group_done,
  input  logic        group_clamp,
  input  logic        admitted,
  input  logic [3:0]  residual_exponent,
  input  logic [3:0]  channel_exponent,
  input  logic [4:0]  covariance_shift
);

  localparam logic [31:0] IDENTITY = {16'h4952, 8'd8, 8'(CELLS)};

  localparam logic [5:0] ADDRESS_ID        = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL   = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS    = 6'h02;
  localparam logic [5:0] ADDRESS_GROUPS    = 6'h03;
  localparam logic [5:0] ADDRESS_CLAMPS    = 6'h04;
  localparam logic [5:0] ADDRESS_EXPONENTS = 6'h05;
  localparam logic [5:0] ADDRESS_SCRATCH   = 6'h06;

  logic        request;
  logic        access;
  logic        write_access;
  logic [2:0]  status;
  logic [15:0] groups;
  logic [15:0] clamps;
  logic [3:0]  last_residual_exponent;
  logic [3:0]  last_channel_exponent;
  logic [4:0]  last_covariance_shift;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        groups_clock;
  logic        clamps_clock;
  logic        exponents_clock;
  logic        scratch_clock;
  logic        hold_clock;

  // Synchronize the request from reg_clk
  irc_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (cross_request),
    .data_out (request)
  );

  // Serve an access once, in the cycle its request arrives
  assign access       = request & ~cross_acknowledge;
  assign write_access = access & cross_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      cross_acknowledge <= 1'b0;
    end else begin
      cross_acknowledge <= request;
    end
  end

  // Write control and status
  // A status event in the same cycle as a clearing write still sets its bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      pause  <= 1'b0;
      status <= 3'd0;
    end else begin
      if (write_access && cross_addr == ADDRESS_CONTROL) begin
        pause <= cross_wdata[0];
      end
      for (int field = 0; field < 3; field++) begin
        if (write_access && cross_addr == ADDRESS_STATUS && cross_wdata[field]) begin
          status[field] <= 1'b0;
        end
      end
      if (clamp_seen) begin
        status[0] <= 1'b1;
      end
      if (residual_framing) begin
        status[1] <= 1'b1;
      end
      if (channel_framing) begin
        status[2] <= 1'b1;
      end
    end
  end

  // Count groups and clamped groups
  irc_clock_gate u_groups_gate (
    .clk         (clk),
    .enable      (group_done),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (groups_clock)
  );

  always_ff @(posedge groups_clock) begin
    if (reset) begin
      groups <= 16'd0;
    end else begin
      groups <= groups + 16'd1;
    end
  end

  irc_clock_gate u_clamps_gate (
    .clk         (clk),
    .enable      (group_done & group_clamp),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (clamps_clock)
  );

  always_ff @(posedge clamps_clock) begin
    if (reset) begin
      clamps <= 16'd0;
    end else begin
      clamps <= clamps + 16'd1;
    end
  end

  // Keep the exponents of the last admitted group
  irc_clock_gate u_exponents_gate (
    .clk         (clk),
    .enable      (admitted),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (exponents_clock)
  );

  always_ff @(posedge exponents_clock) begin
    if (reset) begin
      last_residual_exponent <= 4'd0;
      last_channel_exponent  <= 4'd0;
      last_covariance_shift  <= 5'd0;
    end else begin
      last_residual_exponent <= residual_exponent;
      last_channel_exponent  <= channel_exponent;
      last_covariance_shift  <= covariance_shift;
    end
  end

  // Write the scratch register
  irc_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_access & (cross_addr == ADDRESS_SCRATCH)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (reset) begin
      scratch <= 32'd0;
    end else begin
      scratch <= cross_wdata;
    end
  end

  // Select the read value
  always_comb begin
    case (cross_addr)
      ADDRESS_ID:        read_value = IDENTITY;
      ADDRESS_CONTROL:   read_value = {31'd0, pause};
      ADDRESS_STATUS:    read_value = {29'd0, status};
      ADDRESS_GROUPS:    read_value = {16'd0, groups};
      ADDRESS_CLAMPS:    read_value = {16'd0, clamps};
      ADDRESS_EXPONENTS: read_value = {11'd0, last_covariance_shift, 4'd0, last_channel_exponent, 4'd0, last_residual_exponent};
      ADDRESS_SCRATCH:   read_value = scratch;
      default:           read_value = 32'd0;
    endcase
  end

  // Hold the read value for reg_clk
  // Reset neither clears nor clocks it, so that an acknowledge already on its way still finds its data.
  irc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access & ~cross_write),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    cross_rdata <= read_value;
  end

endmodule
