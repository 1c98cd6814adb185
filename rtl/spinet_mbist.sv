// March C- memory BIST run on all ten SRAMs at once.
module spinet_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [9:0]   fail,
  output logic         active,
  output logic         ce,
  output logic         we,
  output logic [10:0]  addr,
  output logic [38:0]  wdata,
  input  logic [389:0] rdata
);

  localparam int SRAMS = 10;
  localparam logic [10:0] ADDR_LAST = 11'd2047;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // REQUEST SEQUENCE

  logic        running_q;
  logic [2:0]  element_q;
  logic        second_q;          // write half of a read-write pair
  logic        ce_q;
  logic        we_q;
  logic [10:0] addr_q;
  logic        value_q;           // data written, or data expected by a read
  logic        last_q;            // final read of the test

  logic        pair;
  logic        down;
  logic        step;
  logic        element_end;
  logic [2:0]  element_next;
  logic        second_next;
  logic [10:0] addr_next;
  logic        pair_next;

  assign pair = (element_q != 3'd0) & (element_q != ELEMENT_LAST);
  assign down = (element_q == 3'd3) | (element_q == 3'd4);
  assign step = ~pair | second_q;
  assign element_end = step & (addr_q == (down ? 11'd0 : ADDR_LAST));

  always_comb begin
    element_next = element_q;
    second_next = pair & ~second_q;
    addr_next = addr_q;
    if (element_end) begin
      element_next = element_q + 3'd1;
      addr_next = (element_next == 3'd3 || element_next == 3'd4) ? ADDR_LAST : 11'd0;
    end else if (step) begin
      addr_next = down ? addr_q - 11'd1 : addr_q + 11'd1;
    end
  end

  assign pair_next = (element_next != 3'd0) & (element_next != ELEMENT_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= 11'd0;
      value_q <= 1'b0;
      last_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      second_q <= 1'b0;
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= 11'd0;
      value_q <= 1'b0;
      last_q <= 1'b0;
    end else if (running_q) begin
      if (element_end && element_q == ELEMENT_LAST) begin
        running_q <= 1'b0;
        ce_q <= 1'b0;
        we_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        element_q <= element_next;
        second_q <= second_next;
        addr_q <= addr_next;
        we_q <= (element_next == 3'd0) | (pair_next & second_next);
        // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
        value_q <= pair_next & (element_next[0] ~^ second_next);
        last_q <= (element_next == ELEMENT_LAST) & (addr_next == ADDR_LAST);
      end
    end
  end

  assign active = busy;
  assign ce = ce_q;
  assign we = we_q;
  assign addr = addr_q;
  assign wdata = {39{value_q}};

  // COMPARE
  // A read requested in cycle t returns its data in cycle t+2.

  logic       check1_q;
  logic       check2_q;
  logic       expect1_q;
  logic       expect2_q;
  logic       last1_q;
  logic       last2_q;
  logic       busy_q;
  logic       done_q;
  logic [9:0] fail_q;
  logic [9:0] mismatch;

  always_comb begin
    for (int i = 0; i < SRAMS; i++)
      mismatch[i] = rdata[39*i +: 39] != {39{expect2_q}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check1_q <= 1'b0;
      check2_q <= 1'b0;
      last1_q <= 1'b0;
      last2_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 10'd0;
    end else begin
      check1_q <= ce_q & ~we_q & ~start;
      check2_q <= check1_q & ~start;
      last1_q <= last_q & ~start;
      last2_q <= last1_q & ~start;
      if (start) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        fail_q <= 10'd0;
      end else begin
        if (check2_q)
          fail_q <= fail_q | mismatch;
        if (last2_q) begin
          busy_q <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    expect1_q <= value_q;
    expect2_q <= expect1_q;
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
