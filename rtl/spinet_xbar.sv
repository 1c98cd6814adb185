// Bank input registers, write selects and read port registers of the ten SRAMs.
module spinet_xbar #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,

  // pass requests
  input  logic [2*LANES-1:0]           rd_valid,
  input  logic [2*LANES-1:0][2:0]      rd_bank,
  input  logic [2*LANES-1:0][10:0]     rd_word,
  input  logic [2*LANES-1:0]           wr_valid,
  input  logic [2*LANES-1:0][2:0]      wr_bank,
  input  logic [2*LANES-1:0][10:0]     wr_word,
  input  logic                         infl_valid,
  input  logic                         infl_select,
  input  logic [10:0]                  infl_word,
  input  logic                         fused,          // write data from the split-scale-merge units

  // pack on write ports 0 to 3, unpack on read ports 0 to 3
  input  logic                         load_valid,
  input  logic [3:0][2:0]              load_bank,
  input  logic [10:0]                  load_word,
  input  logic [3:0][37:0]             load_data,
  input  logic                         unload_valid,
  input  logic [3:0][2:0]              unload_bank,
  input  logic [10:0]                  unload_word,

  // influence table access
  input  logic                         table_valid,
  input  logic                         table_write,
  input  logic [11:0]                  table_address,
  input  logic [31:0]                  table_wdata,

  // BIST
  input  logic                         bist_active,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [10:0]                  bist_addr,
  input  logic [38:0]                  bist_wdata,
  output logic [389:0]                 bist_rdata,

  // write data of the lanes and split-scale-merge units
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][37:0]       lane_data,
  input  logic [LANES-1:0]             ssm_valid,
  input  logic [LANES-1:0]             ssm_self,
  input  logic [LANES-1:0][37:0]       ssm_z1,
  input  logic [LANES-1:0][37:0]       ssm_z2,

  // read port registers and influence pair register
  output logic [2*LANES-1:0][37:0]     port_data,
  output logic [31:0]                  infl_pair,

  // SRAM pins: bank0 to bank7, infl0, infl1
  output logic [9:0]                   sram_ce,
  output logic [9:0]                   sram_we,
  output logic [9:0][10:0]             sram_addr,
  output logic [9:0][38:0]             sram_wdata,
  input  logic [9:0][38:0]             sram_rdata
);

  localparam int PORTS = 2 * LANES;

  // PORT REQUESTS
  // Pass, pack and unpack requests never meet in one cycle.
  logic [PORTS-1:0]            port_rd_valid;
  logic [PORTS-1:0][2:0]       port_rd_bank;
  logic [PORTS-1:0][10:0]      port_rd_word;
  logic [PORTS-1:0]            port_wr_valid;
  logic [PORTS-1:0][2:0]       port_wr_bank;
  logic [PORTS-1:0][10:0]      port_wr_word;
  logic [PORTS-1:0][37:0]      port_wr_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        unload_here;
    logic        load_here;
    logic [37:0] pass_data;

    if (p < 4) begin : g_stream_port
      assign unload_here = unload_valid;
      assign load_here = load_valid;
    end
    else begin : g_pass_port
      assign unload_here = 1'b0;
      assign load_here = 1'b0;
    end

    if (p < LANES) begin : g_lane_port
      assign pass_data = fused ? (p % 2 == 0 ? ssm_z1[p / 2] : ssm_z2[p / 2]) : lane_data[p % LANES];
    end
    else begin : g_pair_port
      assign pass_data = p % 2 == 0 ? ssm_z1[p / 2] : ssm_z2[p / 2];
    end

    assign port_rd_valid[p] = rd_valid[p] | unload_here;
    assign port_rd_bank[p] = unload_here ? unload_bank[p % 4] : rd_bank[p];
    assign port_rd_word[p] = unload_here ? unload_word : rd_word[p];
    assign port_wr_valid[p] = wr_valid[p] | load_here;
    assign port_wr_bank[p] = load_here ? load_bank[p % 4] : wr_bank[p];
    assign port_wr_word[p] = load_here ? load_word : wr_word[p];
    assign port_wr_data[p] = load_here ? load_data[p % 4] : pass_data;
  end

  // BANK SELECTS
  logic [9:0]        next_ce;
  logic [9:0]        next_we;
  logic [9:0][10:0]  next_addr;
  logic [9:0][38:0]  next_wdata;
  logic [9:0][4:0]   request_count;

  for (genvar b = 0; b < 8; b++) begin : g_bank_select
    always_comb begin
      next_ce[b] = 1'b0;
      next_we[b] = 1'b0;
      next_addr[b] = '0;
      next_wdata[b] = '0;
      request_count[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_rd_valid[p] && port_rd_bank[p] == 3'(b)) begin
          next_ce[b] = 1'b1;
          next_addr[b] = next_addr[b] | port_rd_word[p];
          request_count[b] = request_count[b] + 5'd1;
        end
        if (port_wr_valid[p] && port_wr_bank[p] == 3'(b)) begin
          next_ce[b] = 1'b1;
          next_we[b] = 1'b1;
          next_addr[b] = next_addr[b] | port_wr_word[p];
          next_wdata[b] = next_wdata[b] | {1'b0, port_wr_data[p]};
          request_count[b] = request_count[b] + 5'd1;
        end
      end
    end
  end

  // Table words hold G(kx) in bits [34:19] and G(16 - kx) in bits [15:0].
  for (genvar i = 0; i < 2; i++) begin : g_infl_select
    logic pass_here;
    logic table_here;

    assign pass_here = infl_valid && infl_select == 1'(i);
    assign table_here = table_valid && table_address[11] == 1'(i);

    always_comb begin
      next_ce[8 + i] = pass_here | table_here;
      next_we[8 + i] = table_here & table_write;
      next_addr[8 + i] = table_here ? table_address[10:0] : infl_word;
      next_wdata[8 + i] = {4'b0000, table_wdata[31:16], 3'b000, table_wdata[15:0]};
      request_count[8 + i] = 5'(pass_here) + 5'(table_here);
    end
  end

  // BANK INPUT REGISTERS
  // Last flops before the macros; the BIST takes all ten SRAMs at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
    end
    else if (bist_active) begin
      sram_ce <= {10{bist_ce}};
      sram_we <= {10{bist_we}};
    end
    else begin
      sram_ce <= next_ce;
      sram_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      sram_addr <= {10{bist_addr}};
      sram_wdata <= {10{bist_wdata}};
    end
    else begin
      sram_addr <= next_addr;
      sram_wdata <= next_wdata;
    end
  end

  assign bist_rdata = sram_rdata;

  // READ PORT REGISTERS
  // Each port remembers which bank it read and selects its rd_out one cycle later.
  logic [PORTS-1:0][7:0] read_select;
  logic [PORTS-1:0][7:0] capture_select;
  logic [1:0]            infl_read;
  logic [1:0]            infl_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      capture_select <= '0;
      infl_read <= '0;
      infl_capture <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        read_select[p] <= port_rd_valid[p] && !bist_active ? 8'b1 << port_rd_bank[p] : 8'b0;
      end
      capture_select <= read_select;
      for (int i = 0; i < 2; i++) begin
        infl_read[i] <= next_ce[8 + i] & ~next_we[8 + i] & ~bist_active;
      end
      infl_capture <= infl_read;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_read_port
    logic [37:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        if (capture_select[p][b]) begin
          selected = selected | sram_rdata[b][37:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (capture_select[p] != 8'b0) begin
        port_data[p] <= selected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (infl_capture[0]) begin
      infl_pair <= {sram_rdata[8][34:19], sram_rdata[8][15:0]};
    end
    else if (infl_capture[1]) begin
      infl_pair <= {sram_rdata[9][34:19], sram_rdata[9][15:0]};
    end
  end

  // ASSERTIONS
  // One request per SRAM and cycle, rd_out only after an enabled read, and
  // every pass write meets a valid value at the lane or unit output. A lane
  // may show stale valid bits while its line length changes, when nothing is written.
  logic [9:0] enabled_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled_read <= '0;
    end
    else begin
      enabled_read <= sram_ce & ~sram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 10; b++) begin
        assert (request_count[b] <= 5'd1 && !(bist_active && request_count[b] != 5'd0))
          else $error("spinet_xbar: SRAM %0d gets %0d requests in one cycle", b, request_count[b]);
      end
      for (int p = 0; p < PORTS; p++) begin
        assert ((capture_select[p] & ~enabled_read[7:0]) == 8'b0)
          else $error("spinet_xbar: read port %0d takes rd_out of banks %b without an enabled read", p, capture_select[p]);
      end
      for (int i = 0; i < 2; i++) begin
        assert (!infl_capture[i] || enabled_read[8 + i])
          else $error("spinet_xbar: influence rd_out %0d taken without an enabled read", i);
      end
      for (int l = 0; l < LANES; l++) begin
        if (fused) begin
          assert ((!wr_valid[2 * l] || ssm_valid[l]) && (!wr_valid[2 * l + 1] || (ssm_valid[l] && !ssm_self[l])))
            else $error("spinet_xbar: write-back of unit %0d finds no valid output", l);
        end
        else begin
          assert (!wr_valid[l] || lane_valid[l])
            else $error("spinet_xbar: write-back of lane %0d finds no valid output", l);
        end
      end
    end
  end

endmodule
