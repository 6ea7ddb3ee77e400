// Pixel row buffer of even and odd macro pairs with a read register per side.
module pixel_buffer #(
  parameter int GROUPS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              read_enable,
  input  logic              read_group,
  input  logic [1:0]        read_side,
  input  logic [1:0][7:0]   read_addr,

  input  logic [1:0]        fill_enable,
  input  logic [1:0]        fill_group,
  input  logic [1:0][7:0]   fill_addr,

  input  logic [1:0]        drain_enable,
  input  logic [1:0]        drain_group,
  input  logic [1:0][7:0]   drain_addr,
  input  logic [1:0][1:0][119:0] drain_data,  // [group][side]

  output logic [1:0][119:0] bank_data
);

  // MACRO PORTS
  // Index [g][s] is group g, side s (0 even, 1 odd). The gather buffer only asks for a macro pair
  // that the read of the same cycle leaves free.
  logic        macro_enable [2][2];
  logic        macro_write [2][2];
  logic        macro_read [2][2];
  logic [7:0]  macro_addr [2][2];
  logic        read_claim [2][2];
  logic        fill_hit [2][2];
  logic [63:0] lo_data [2][2];
  logic [63:0] hi_data [2][2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < 2; s++) begin
        read_claim[g][s] = g < GROUPS && read_enable && (GROUPS == 1 || read_group == 1'(g));
        fill_hit[g][s] = g < GROUPS && fill_enable[s] && (GROUPS == 1 || fill_group[s] == 1'(g));
        macro_write[g][s] = g < GROUPS && drain_enable[s] && (GROUPS == 1 || drain_group[s] == 1'(g));
        macro_read[g][s] = (read_claim[g][s] && read_side[s]) || fill_hit[g][s];
        macro_enable[g][s] = macro_read[g][s] || macro_write[g][s];
        if (read_claim[g][s]) begin
          macro_addr[g][s] = read_addr[s];
        end else if (fill_hit[g][s]) begin
          macro_addr[g][s] = fill_addr[s];
        end else begin
          macro_addr[g][s] = drain_addr[s];
        end
      end
    end
  end

  // GROUP 0
  sram_256x64 u_ram_e0_lo (
    .clk    (clk),
    .enable (macro_enable[0][0]),
    .write  (macro_write[0][0]),
    .addr   (macro_addr[0][0]),
    .wdata  (drain_data[0][0][63:0]),
    .rdata  (lo_data[0][0])
  );

  sram_256x64 u_ram_e0_hi (
    .clk    (clk),
    .enable (macro_enable[0][0]),
    .write  (macro_write[0][0]),
    .addr   (macro_addr[0][0]),
    .wdata  ({8'd0, drain_data[0][0][119:64]}),
    .rdata  (hi_data[0][0])
  );

  sram_256x64 u_ram_o0_lo (
    .clk    (clk),
    .enable (macro_enable[0][1]),
    .write  (macro_write[0][1]),
    .addr   (macro_addr[0][1]),
    .wdata  (drain_data[0][1][63:0]),
    .rdata  (lo_data[0][1])
  );

  sram_256x64 u_ram_o0_hi (
    .clk    (clk),
    .enable (macro_enable[0][1]),
    .write  (macro_write[0][1]),
    .addr   (macro_addr[0][1]),
    .wdata  ({8'd0, drain_data[0][1][119:64]}),
    .rdata  (hi_data[0][1])
  );

  // GROUP 1
  if (GROUPS == 2) begin : g_group1
    sram_256x64 u_ram_e1_lo (
      .clk    (clk),
      .enable (macro_enable[1][0]),
      .write  (macro_write[1][0]),
      .addr   (macro_addr[1][0]),
      .wdata  (drain_data[1][0][63:0]),
      .rdata  (lo_data[1][0])
    );

    sram_256x64 u_ram_e1_hi (
      .clk    (clk),
      .enable (macro_enable[1][0]),
      .write  (macro_write[1][0]),
      .addr   (macro_addr[1][0]),
      .wdata  ({8'd0, drain_data[1][0][119:64]}),
      .rdata  (hi_data[1][0])
    );

    sram_256x64 u_ram_o1_lo (
      .clk    (clk),
      .enable (macro_enable[1][1]),
      .write  (macro_write[1][1]),
      .addr   (macro_addr[1][1]),
      .wdata  (drain_data[1][1][63:0]),
      .rdata  (lo_data[1][1])
    );

    sram_256x64 u_ram_o1_hi (
      .clk    (clk),
      .enable (macro_enable[1][1]),
      .write  (macro_write[1][1]),
      .addr   (macro_addr[1][1]),
      .wdata  ({8'd0, drain_data[1][1][119:64]}),
      .rdata  (hi_data[1][1])
    );
  end else begin : g_no_group1
    for (genvar s = 0; s < 2; s++) begin : g_side
      assign lo_data[1][s] = '0;
      assign hi_data[1][s] = '0;
    end
  end

  // BANK READ REGISTERS
  // Each side register takes its word straight from the macro pair, through the group select
  // only, in the cycle after the access. The macros drive unknown data in other cycles.
  logic [1:0] read_last;
  logic [1:0] group_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= '0;
      group_last <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        read_last[s] <= macro_read[0][s] || (GROUPS == 2 && macro_read[1][s]);
        group_last[s] <= GROUPS == 2 && macro_read[1][s];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic         register_clk;
    logic [119:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_last[s]),
      .test_enable (test_enable),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (group_last[s]) begin
        word_q <= {hi_data[1][s][55:0], lo_data[1][s]};
      end else begin
        word_q <= {hi_data[0][s][55:0], lo_data[0][s]};
      end
    end

    assign bank_data[s] = word_q;
  end

  // ACCESS CHECKS
  // The checks start once a reset has been seen, since the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(macro_read[0][s] && macro_read[1][s]));
        for (int g = 0; g < 2; g++) begin
          assert (!(macro_write[g][s] && (read_claim[g][s] || fill_hit[g][s])));
        end
      end
    end
  end

endmodule
