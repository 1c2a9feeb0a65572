// ============================================================================
// demo_top.sv : two-unit design for the region flow test
// ============================================================================

module demo_top (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] data_in,
  input  logic        valid_in,
  output logic [31:0] digest,
  output logic [15:0] recall
);

  logic [31:0] mixed;
  logic [31:0] carried [3];
  logic [31:0] folded [2];

  demo_mixer u_mixer (
    .clk      (clk),
    .rst      (rst),
    .data_in  (data_in ^ folded[1][15:0] ^ folded[1][31:16]),
    .valid_in (valid_in),
    .mixed    (mixed)
  );

  demo_store u_store (
    .clk      (clk),
    .rst      (rst),
    .write    (valid_in),
    .data_in  (carried[2][15:0] ^ carried[2][31:16]),
    .recall   (recall)
  );

  // Logic without a region, between the two units and beside the mixer
  always_ff @(posedge clk) begin
    folded[0]  <= mixed ^ {folded[0][0], folded[0][31:1]};
    folded[1]  <= folded[0] + {folded[1][15:0], folded[1][31:16]};
    carried[0] <= mixed;
    carried[1] <= carried[0] ^ {carried[0][30:0], carried[0][31]};
    carried[2] <= carried[1];
  end

  assign digest = mixed;

endmodule

// ============================================================================
// Mixer
// ============================================================================
module demo_mixer (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] data_in,
  input  logic        valid_in,
  output logic [31:0] mixed
);

  logic [31:0] stage [4];
  logic [47:0] total;
  logic [7:0]  history [16];
  logic [3:0]  history_write;
  logic [3:0]  history_read;
  logic [7:0]  recalled;

  always_ff @(posedge clk)
    if (rst) begin
      for (int i = 0; i < 4; i++) stage[i] <= 32'h0;
    end else if (valid_in) begin
      stage[0] <= stage[3] + {data_in, data_in ^ stage[3][31:16]};
      stage[1] <= stage[0] ^ (stage[0] << 13) ^ (stage[0] >> 7);
      stage[2] <= stage[1] + {stage[1][15:0], stage[1][31:16]};
      stage[3] <= stage[2] ^ (stage[2] >> 17) ^ (stage[2] << 5);
    end

  // Long carry chain and LUT RAM beside the right edge of the region
  always_ff @(posedge clk)
    if (rst) total <= '0;
    else     total <= total + {stage[3][23:0], stage[3][31:8]} + 48'(recalled);

  always_ff @(posedge clk) begin
    if (valid_in) history[history_write] <= stage[2][7:0];
    history_write <= history_write + 4'(valid_in);
    history_read  <= history_write - 4'd5;
    recalled      <= history[history_read];
  end

  assign mixed = stage[3] ^ total[47:16];

endmodule

// ============================================================================
// Store
// ============================================================================
module demo_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [15:0] data_in,
  output logic [15:0] recall
);

  logic [15:0] mem [1024];
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [15:0] read_data;
  logic [15:0] total;
  logic [5:0]  seen;

  always_ff @(posedge clk)
    if (rst) begin
      write_address <= '0;
      read_address  <= 10'd512;
    end else begin
      write_address <= write_address + 10'(write);
      read_address  <= read_address + 10'd3;
    end

  always_ff @(posedge clk) begin
    if (write) mem[write_address] <= data_in;
    read_data <= mem[read_address];
  end

  always_ff @(posedge clk)
    if (rst) total <= '0;
    else     total <= total + read_data;

  // Flags with a reset each, so every flag is a control set of its own
  always_ff @(posedge clk)
    for (int i = 0; i < 6; i++)
      if (read_data[i] & read_data[i + 6]) seen[i] <= 1'b0;
      else                                 seen[i] <= seen[i] | read_data[i + 1];

  assign recall = total ^ {10'd0, seen};

endmodule
