// APB to core crossing.
// The APB side holds the request fields and raises req; the core side sees req through two flops,
// performs the access once, captures the answer and raises ack; the APB side sees ack through two
// flops, takes the answer and drops req; the core side drops ack when it sees req low. Fields and
// answer stay stable while req or ack is up, so they cross without synchronizers.
module apb_core_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_port,
  input  logic        request_start,
  input  logic        request_abort,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        bridge_idle,
  output logic        core_alive,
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
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        error_q;

  // APB side: request and held fields
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
    end else if (request_start) begin
      request_q <= 1'b1;
    end else if (response_valid | request_abort) begin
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

  // Set asynchronously by the core reset port, so an access during a core reset ends at once.
  sync_cell u_core_alive_sync (
    .clk(apb_clk),
    .reset_n(core_rst_n_port),
    .d(1'b1),
    .q(core_alive)
  );

  assign bridge_idle = ~request_q & ~acknowledge_apb;
  assign response_valid = request_q & acknowledge_apb;
  assign response_read_data = read_data_q;
  assign response_error = error_q;

  // core side: accept once per request, and only after req was seen low since reset
  sync_cell u_request_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .d(request_q),
    .q(request_core)
  );

  assign core_request = request_core & armed_q & ~acknowledge_q;
  assign core_write = write_q;
  assign core_address = address_q;
  assign core_write_data = write_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_core) begin
        armed_q <= 1'b1;
      end
      if (core_request) begin
        acknowledge_q <= 1'b1;
      end else if (!request_core) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_request) begin
      read_data_q <= core_read_data;
      error_q <= core_error;
    end
  end

endmodule
