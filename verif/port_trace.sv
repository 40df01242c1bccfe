// Port trace of the block

module port_trace (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_reg,
  input logic        rst_reg_n,
  input logic        in_valid,
  input logic        in_ready,
  input logic [39:0] in_data,
  input logic [3:0]  in_flow,
  input logic        in_eol,
  input logic        in_sof,
  input logic        in_field,
  input logic        out_valid,
  input logic        out_ready,
  input logic [31:0] out_data,
  input logic        out_sof,
  input logic        out_eol,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_we,
  input logic [9:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [31:0] reg_rdata,
  input logic        scan_en,
  input logic        scan_mode
);

  int trace_file = 0;
  string trace_name;

  // Open the trace named by +port_trace
  initial begin
    if ($value$plusargs("port_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $fatal(1, "port trace: cannot open %s", trace_name);
      end
    end
  end

  // Write every port once each edge has settled
  always @(posedge clk_core) begin
    if (trace_file != 0) begin
      $fstrobe(trace_file, "core %0t %b %b%b %h %h %b%b%b %b%b %h %b%b %b%b", $time, rst_core_n,
               in_valid, in_ready, in_data, in_flow, in_eol, in_sof, in_field,
               out_valid, out_ready, out_data, out_sof, out_eol, scan_en, scan_mode);
    end
  end

  always @(posedge clk_reg) begin
    if (trace_file != 0) begin
      $fstrobe(trace_file, "reg %0t %b %b%b%b %h %h %h", $time, rst_reg_n,
               reg_req, reg_ack, reg_we, reg_addr, reg_wdata, reg_rdata);
    end
  end

endmodule

bind azores_mv port_trace u_port_trace (.*);
