// Grid-in port, packing of sample pairs into complex values, and their bank writes.
module spinet_pack (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  output logic             done,

  // grid-in port
  input  logic             gin_valid,
  input  logic [127:0]     gin_data,
  output logic             gin_ready,

  // beat address from the bank hash
  output logic [11:0]      beat,
  input  logic [3:0][2:0]  beat_bank,
  input  logic [10:0]      beat_word,

  // four bank writes a beat, on write ports 0 to 3
  output logic             write_valid,
  output logic [3:0][2:0]  write_bank,
  output logic [10:0]      write_word,
  output logic [3:0][37:0] write_data
);

  // PORT REGISTER
  // The banks take every beat in the cycle after it arrives, so the port
  // register never has to hold a beat and gin_ready depends only on the count.
  logic         accept;
  logic         last_accept;
  logic         held_valid;
  logic [127:0] held_data;

  assign accept = gin_valid & gin_ready;

  // Beats accepted so far are the written ones plus the held one; gin_valid
  // only selects the next ready level.
  assign last_accept = held_valid ? beat == 12'd4094 : beat == 12'd4095;

  always_ff @(posedge clk) begin
    if (rst) begin
      gin_ready <= 1'b0;
      held_valid <= 1'b0;
    end
    else begin
      if (start) begin
        gin_ready <= 1'b1;
      end
      else if (accept && last_accept) begin
        gin_ready <= 1'b0;
      end
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= gin_data;
  end

  // PACK AND WRITE
  // Samples 2m and 2m+1 become the complex value m, scaled by eight.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      write_valid <= 1'b0;
      done <= 1'b0;
    end
    else begin
      if (start) begin
        beat <= '0;
      end
      else if (held_valid) begin
        beat <= beat + 12'd1;
      end
      write_valid <= held_valid;
      done <= held_valid && beat == 12'd4095;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= beat_bank;
    write_word <= beat_word;
    for (int m = 0; m < 4; m++) begin
      write_data[m] <= {held_data[32 * m +: 16], 3'b000, held_data[32 * m + 16 +: 16], 3'b000};
    end
  end

endmodule
