// APB to core crossing.
// The APB side holds the request fields and raises req; the core side sees req through two flops,
// answers it once and raises ack; the APB side sees ack through two flops, takes the answer and
// drops req; the core side drops ack when it sees req low. Fields and answer stay stable while req
// or ack is up, so they cross without synchronizers. The core side performs a request only once it
// has seen req low since its reset, and answers any other with an error, so every access ends by
// the handshake and the APB side needs no copy of the core reset.
module apb_core_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        bridge_idle,
  output logic        response_valid,
  output logic [31:0] response_read_data,
  output logic        response_error,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_request,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_write_data,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  logic        request_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic        acknowledge_apb;
  logic        request_core;
  logic        armed_q;
  logic        answer;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        error_q;

  // APB side: request and held fields
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
    end else if (request_start) begin
      request_q <= 1'b1;
    end else if (response_valid) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (request_start) begin
      write_q <= request_write;
      address_q <= request_address;
      write_data_q <= request_write_data;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk(apb_clk),
    .reset_n(apb_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_apb)
  );

  assign bridge_idle = ~request_q & ~acknowledge_apb;
  assign response_valid = request_q & acknowledge_apb;
  assign response_read_data = read_data_q;
  assign response_error = error_q;

  // Core side
  // The request synchronizer has no core reset. Cleared, it would read req low for two edges after
  // the reset and arm the core side for a request left over from before it. The acknowledge has
  // none either, so that a request seen during a core reset is answered at once.
  sync_cell_free u_request_sync (
    .clk(core_clk),
    .d(request_q),
    .q(request_core)
  );

  assign answer = request_core & ~acknowledge_q;
  assign core_request = answer & armed_q;
  assign core_write = write_q;
  assign core_address = address_q;
  assign core_write_data = write_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
    end else if (!request_core) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      acknowledge_q <= 1'b1;
    end else if (!request_core) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      read_data_q <= armed_q ? core_read_data : 32'd0;
      error_q <= ~armed_q | core_error;
    end
  end

endmodule
