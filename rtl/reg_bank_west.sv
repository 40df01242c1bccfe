// West register bank
module reg_bank_west #(parameter int LUMA_TAPS = 6) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [9:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  input  logic [4:0]  status_event,
  output logic [8:0]  line_beats,
  output logic [11:0] hstep,
  output logic [11:0] hoffset,
  output logic [11:0] flow_enable,
  output logic [11:0][1:0] flow_field,
  output logic [11:0][8:0] vinc_luma,
  output logic [11:0][8:0] vinc_chroma,
  output logic [7:0][LUMA_TAPS-1:0][9:0] luma_coef,
  output logic [7:0][2:0][9:0] chroma_coef
);

  import azores_mv_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h415A4D56;
  localparam int CENTER = (LUMA_TAPS - 1) / 2;

  logic        bus_valid;
  logic        bus_we;
  logic [9:0]  bus_addr;
  logic [24:0] bus_wdata;

  logic        owned;
  logic        write;
  logic        luma_area;
  logic        chroma_area;
  logic [2:0]  luma_phase;
  logic [2:0]  luma_tap;
  logic [2:0]  chroma_phase;
  logic [1:0]  chroma_tap;
  logic [4:0]  status;
  logic [4:0]  status_clear;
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
      bus_wdata <= rb_wdata[24:0];
    end
  end

  // Decode ownership and the coefficient areas
  assign owned = (bus_addr[9:6] == 4'h0) || (bus_addr[9:8] == 2'b01);
  assign write = bus_valid && bus_we && owned;
  assign luma_area = (bus_addr[9:6] == 4'b0100);
  assign chroma_area = (bus_addr[9:5] == 5'b01010);
  assign luma_phase = bus_addr[5:3];
  assign luma_tap = bus_addr[2:0];
  assign chroma_phase = bus_addr[4:2];
  assign chroma_tap = bus_addr[1:0];

  // Keep the status bits, an event wins over a clearing write
  assign status_clear = (write && (bus_addr == 10'h001)) ? bus_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  // Clock the settings only for a write to this bank
  clk_gate u_settings_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beats <= 9'd360;
      hstep <= 12'h780;
      hoffset <= 12'h340;
      flow_enable <= '1;
      flow_field <= '0;
      for (int f = 0; f < FLOWS; f++) begin
        vinc_luma[f] <= 9'h03A;
        vinc_chroma[f] <= 9'h01D;
      end
      for (int ph = 0; ph < 8; ph++) begin
        for (int k = 0; k < LUMA_TAPS; k++) begin
          luma_coef[ph][k] <= (k == CENTER) ? 10'(256 - 32 * ph) : (k == CENTER + 1) ? 10'(32 * ph) : 10'd0;
        end
        chroma_coef[ph][0] <= 10'd0;
        chroma_coef[ph][1] <= 10'(256 - 32 * ph);
        chroma_coef[ph][2] <= 10'(32 * ph);
      end
    end else begin
      if (bus_addr == 10'h002) begin
        line_beats <= bus_wdata[8:0];
      end

      if (bus_addr == 10'h003) begin
        hstep <= bus_wdata[11:0];
      end

      if (bus_addr == 10'h004) begin
        hoffset <= bus_wdata[11:0];
      end

      for (int f = 0; f < FLOWS; f++) begin
        if (bus_addr == 10'(16 + f)) begin
          flow_enable[f] <= bus_wdata[0];
          flow_field[f] <= bus_wdata[2:1];
        end
        if (bus_addr == 10'(32 + f)) begin
          vinc_luma[f] <= bus_wdata[8:0];
          vinc_chroma[f] <= bus_wdata[24:16];
        end
      end

      for (int ph = 0; ph < 8; ph++) begin
        for (int k = 0; k < LUMA_TAPS; k++) begin
          if (luma_area && (luma_phase == 3'(ph)) && (luma_tap == 3'(k))) begin
            luma_coef[ph][k] <= bus_wdata[9:0];
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (chroma_area && (chroma_phase == 3'(ph)) && (chroma_tap == 2'(k))) begin
            chroma_coef[ph][k] <= bus_wdata[9:0];
          end
        end
      end
    end
  end

  // Select the read data, coefficients sign-extended
  always_comb begin
    read_data = '0;
    if (bus_addr == 10'h000) begin
      read_data = BLOCK_ID;
    end
    if (bus_addr == 10'h001) begin
      read_data = 32'(status);
    end
    if (bus_addr == 10'h002) begin
      read_data = 32'(line_beats);
    end
    if (bus_addr == 10'h003) begin
      read_data = 32'(hstep);
    end
    if (bus_addr == 10'h004) begin
      read_data = 32'(hoffset);
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (bus_addr == 10'(16 + f)) begin
        read_data = {29'd0, flow_field[f], flow_enable[f]};
      end
      if (bus_addr == 10'(32 + f)) begin
        read_data = {7'd0, vinc_chroma[f], 7'd0, vinc_luma[f]};
      end
    end
    for (int ph = 0; ph < 8; ph++) begin
      for (int k = 0; k < LUMA_TAPS; k++) begin
        if (luma_area && (luma_phase == 3'(ph)) && (luma_tap == 3'(k))) begin
          read_data = {{22{luma_coef[ph][k][9]}}, luma_coef[ph][k]};
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (chroma_area && (chroma_phase == 3'(ph)) && (chroma_tap == 2'(k))) begin
          read_data = {{22{chroma_coef[ph][k][9]}}, chroma_coef[ph][k]};
        end
      end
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
