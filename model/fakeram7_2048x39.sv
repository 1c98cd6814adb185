// Simulation model of the fakeram7_2048x39 macro with plain writes and an injectable stuck-at fault.
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];

  // FAULT FROM THE PLUSARG
  // +sram_fault=NAME:ADDR:BIT:VALUE arms the fault in every instance whose
  // hierarchical name contains NAME, so a bench never reaches into the design.
  bit         fault_armed;
  int         fault_addr;
  int         fault_bit;
  bit         fault_value;

  initial begin
    string spec;
    string field [4];
    string path;
    int    count;
    int    first;

    fault_armed = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 1'b0;

    if ($value$plusargs("sram_fault=%s", spec)) begin
      count = 0;
      first = 0;
      for (int i = 0; i <= spec.len(); i++) begin
        if (i == spec.len() || spec.getc(i) == 8'h3a) begin
          if (count < 4) begin
            field[count] = (i > first) ? spec.substr(first, i - 1) : "";
          end
          count++;
          first = i + 1;
        end
      end

      if (count != 4 || field[0].len() == 0) begin
        $error("fakeram7_2048x39: malformed +sram_fault=%s, expected NAME:ADDR:BIT:VALUE", spec);
      end
      else begin
        path = $sformatf("%m");
        for (int i = 0; i + field[0].len() <= path.len(); i++) begin
          if (path.substr(i, i + field[0].len() - 1) == field[0]) begin
            fault_armed = 1'b1;
          end
        end
        fault_addr = field[1].atoi();
        fault_bit = field[2].atoi();
        fault_value = field[3].atoi() != 0;
        if (fault_armed && (fault_addr > 2047 || fault_bit > 38)) begin
          $error("fakeram7_2048x39 %m: fault address or bit out of range in +sram_fault=%s", spec);
          fault_armed = 1'b0;
        end
        if (fault_armed) begin
          $display("fakeram7_2048x39 %m: bit %0d of word %0d stuck at %0d", fault_bit, fault_addr, fault_value);
        end
      end
    end
  end

  function automatic logic [38:0] stored_word(input logic [10:0] address);
    logic [38:0] word;
    word = mem[address];
    if (fault_armed && int'(address) == fault_addr) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  // READ PORT
  // rd_out is defined only after the edge of an enabled read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= stored_word(addr_in);
    end
    else begin
      rd_out <= 'x;
    end
  end

  // WRITE PORT
  // An unknown enable or address spoils what it might have written.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int j = 0; j < 2048; j++) begin
          mem[j] <= 'x;
        end
      end
      else if (ce_in === 1'b1 && we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        mem[addr_in] <= 'x;
      end
    end
  end

endmodule
