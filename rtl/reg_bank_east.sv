// East register bank
module reg_bank_east (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [9:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  input  logic [11:0] tile_valid,
  input  logic [11:0] shown_buffer,
  output logic [11:0][5:0] tile_cfg,
  output logic [23:0] bg_color,
  output logic [23:0] border_color,
  output logic [23:0] alarm_color,
  output logic [2:0]  border_width,
  output logic [4:0]  border_alpha,
  output logic [4:0]  alarm_alpha
);

  import azores_mv_pkg::*;

  logic        bus_valid;
  logic        bus_we;
  logic [9:0]  bus_addr;
  logic [23:0] bus_wdata;

  logic        owned;
  logic        write;
  logic [31:0] read_data;
  logic        settings_clk;
  logic        answer;
  logic        answer_clk;

  // Register the bus on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_valid <= rb_req;
      bus_we <= rb_we;
      bus_addr <= rb_addr;
      bus_wdata <= rb_wdata[23:0];
    end
  end

  // Own every address that the west bank does not
  assign owned = !((bus_addr[9:6] == 4'h0) || (bus_addr[9:8] == 2'b01));
  assign write = bus_valid && bus_we && owned;

  // Clock the settings only for a write to this bank
  clk_gate u_settings_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < FLOWS; p++) begin
        tile_cfg[p] <= 6'(p);
      end
      bg_color <= 24'h108080;
      border_color <= 24'hEB8080;
      alarm_color <= 24'h515AF0;
      border_width <= 3'd2;
      border_alpha <= 5'd16;
      alarm_alpha <= 5'd8;
    end else begin
      for (int p = 0; p < FLOWS; p++) begin
        if (bus_addr == 10'(64 + p)) begin
          tile_cfg[p] <= bus_wdata[5:0];
        end
      end

      if (bus_addr == 10'h050) begin
        bg_color <= bus_wdata[23:0];
      end

      if (bus_addr == 10'h051) begin
        border_color <= bus_wdata[23:0];
      end

      if (bus_addr == 10'h052) begin
        alarm_color <= bus_wdata[23:0];
      end

      if (bus_addr == 10'h053) begin
        border_width <= bus_wdata[2:0];
        border_alpha <= bus_wdata[12:8];
        alarm_alpha <= bus_wdata[20:16];
      end
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    for (int p = 0; p < FLOWS; p++) begin
      if (bus_addr == 10'(64 + p)) begin
        read_data = 32'(tile_cfg[p]);
      end
      if (bus_addr == 10'(96 + p)) begin
        read_data = {30'd0, shown_buffer[p], tile_valid[p]};
      end
    end
    if (bus_addr == 10'h050) begin
      read_data = 32'(bg_color);
    end
    if (bus_addr == 10'h051) begin
      read_data = 32'(border_color);
    end
    if (bus_addr == 10'h052) begin
      read_data = 32'(alarm_color);
    end
    if (bus_addr == 10'h053) begin
      read_data = {11'd0, alarm_alpha, 3'd0, border_alpha, 5'd0, border_width};
    end
  end

  // Answer every owned request once
  assign answer = bus_valid && owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
    end else begin
      rb_ack <= answer;
    end
  end

  // Return the read data, or 0 after a write
  clk_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= bus_we ? 32'd0 : read_data;
    end
  end

endmodule
