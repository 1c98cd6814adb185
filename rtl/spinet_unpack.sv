// Bank reads of the result, rounding to 16-bit samples, and the grid-out port.
module spinet_unpack (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  output logic             done,
  output logic             sat,

  // beat address from the bank hash
  output logic [11:0]      beat,
  input  logic [3:0][2:0]  beat_bank,
  input  logic [10:0]      beat_word,

  // four bank reads a beat, on read ports 0 to 3
  output logic             read_valid,
  output logic [3:0][2:0]  read_bank,
  output logic [10:0]      read_word,
  input  logic [3:0][37:0] port_data,

  // grid-out port
  output logic             gout_valid,
  output logic [127:0]     gout_data,
  input  logic             gout_ready
);

  // A read takes three cycles to reach the port registers and one more to the
  // output register. Its credit returns in the cycle of the beat's transfer, so
  // five beats in flight or buffered keep one beat a cycle moving.
  localparam int CAPACITY = 5;
  localparam int DEPTH = CAPACITY - 1;

  // READ ISSUE
  // The beat to read is the count of earlier issues. Both counters advance on
  // registered events, so the late gout_ready meets no adder.
  logic        reading;
  logic        issue;
  logic        fire;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_fire;
  logic [2:0]  occupancy_hold;
  logic [2:0]  arrival;
  logic [11:0] issued;

  assign fire = gout_valid & gout_ready;
  assign beat = issued + 12'(read_valid);
  assign issue = reading && (occupancy < 3'(CAPACITY) || fire);
  assign occupancy_fire = occupancy - 3'(!reading);
  assign occupancy_hold = occupancy + 3'(reading && occupancy < 3'(CAPACITY));

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      issued <= '0;
      occupancy <= '0;
      read_valid <= 1'b0;
      arrival <= '0;
    end
    else begin
      if (start) begin
        reading <= 1'b1;
      end
      else if (issue && beat == 12'd4095) begin
        reading <= 1'b0;
      end
      if (start) begin
        issued <= '0;
      end
      else begin
        issued <= beat;
      end
      occupancy <= fire ? occupancy_fire : occupancy_hold;
      read_valid <= issue;
      arrival <= {arrival[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= beat_bank;
    read_word <= beat_word;
  end

  // ROUNDING
  // (v + 4) >> 3 is v >> 3 plus bit 2. It lies in -32,768 to 32,768, so a
  // clamp touches only the two ends, which bits 18 to 2 tell at once.
  logic [127:0] rounded;
  logic [7:0]   clamped;

  for (genvar k = 0; k < 8; k++) begin : g_sample
    logic [18:0] part;
    logic [15:0] shifted;
    logic        high;
    logic        low;

    assign part = k % 2 == 0 ? port_data[k / 2][37:19] : port_data[k / 2][18:0];
    assign shifted = part[18:3] + 16'(part[2]);
    assign high = part[18:2] == 17'h0ffff;
    assign low = part[18:2] == 17'h10000;
    assign clamped[k] = high | low;

    always_comb begin
      if (high) begin
        rounded[16 * k +: 16] = 16'sd32767;
      end
      else if (low) begin
        rounded[16 * k +: 16] = -16'sd32767;
      end
      else begin
        rounded[16 * k +: 16] = shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat <= 1'b0;
    end
    else begin
      sat <= arrival[2] && clamped != 8'b0;
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // Every arriving beat is written at the tail, and the tail moves on only if
  // the beat did not go straight to the output register. This keeps gout_ready
  // off the enables of the buffer.
  logic [DEPTH-1:0][127:0] buffer;
  logic [1:0]              head;
  logic [1:0]              tail;
  logic [2:0]              stored;
  logic                    load_output;
  logic                    empty;
  logic [2:0]              stored_load;
  logic [2:0]              stored_hold;
  logic [1:0]              head_load;
  logic [1:0]              tail_load;
  logic [1:0]              tail_hold;
  logic [127:0]            next_data;
  logic                    fire_seen;
  logic [11:0]             moved;

  // gout_ready only selects between the next states prepared for a loading
  // and a holding output register.
  assign load_output = !gout_valid || gout_ready;
  assign empty = stored == 3'd0;
  assign stored_load = empty ? 3'd0 : stored + 3'(arrival[2]) - 3'd1;
  assign stored_hold = stored + 3'(arrival[2]);
  assign head_load = empty ? head : head + 2'd1;
  assign tail_load = empty ? tail : tail + 2'(arrival[2]);
  assign tail_hold = tail + 2'(arrival[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      gout_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      stored <= '0;
      fire_seen <= 1'b0;
      moved <= '0;
      done <= 1'b0;
    end
    else begin
      if (load_output) begin
        gout_valid <= !empty || arrival[2];
        head <= head_load;
        tail <= tail_load;
        stored <= stored_load;
      end
      else begin
        tail <= tail_hold;
        stored <= stored_hold;
      end
      fire_seen <= fire;
      if (start) begin
        moved <= '0;
      end
      else if (fire_seen) begin
        moved <= moved + 12'd1;
      end
      done <= fire_seen && moved == 12'd4095;
    end
  end

  assign next_data = empty ? rounded : buffer[head];

  always_ff @(posedge clk) begin
    if (load_output) begin
      gout_data <= next_data;
    end
    if (arrival[2]) begin
      buffer[tail] <= rounded;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(arrival[2] && stored == 3'(DEPTH)))
        else $error("spinet_unpack: skid buffer overflow");
    end
  end

endmodule
