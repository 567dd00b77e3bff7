// APB3 slave: every access waits for its answer from the core domain
module apb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic        pready,
  output logic        pslverr,
  output logic [31:0] prdata,
  output logic        request_start,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        bridge_idle,
  input  logic        response_valid,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic in_progress;
  logic access_waiting;

  // A transfer starts in its access phase, so a setup phase alone changes nothing.
  assign access_waiting = apb_psel & apb_penable & ~pready & ~in_progress;
  assign request_start = access_waiting & bridge_idle;
  assign request_write = apb_pwrite;
  assign request_address = apb_paddr;
  assign request_write_data = apb_pwdata;

  // The access ends with the core side's answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_progress <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      if (request_start) begin
        in_progress <= 1'b1;
      end else if (in_progress & response_valid) begin
        in_progress <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_error;
        prdata <= response_read_data;
      end
    end
  end

endmodule
