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

  demo_mixer u_mixer (
    .clk      (clk),
    .rst      (rst),
    .data_in  (data_in),
    .valid_in (valid_in),
    .mixed    (mixed)
  );

  demo_store u_store (
    .clk      (clk),
    .rst      (rst),
    .write    (valid_in),
    .data_in  (mixed[15:0] ^ mixed[31:16]),
    .recall   (recall)
  );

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

  always_ff @(posedge clk)
    if (rst) begin
      for (int i = 0; i < 4; i++) stage[i] <= 32'h0;
    end else if (valid_in) begin
      stage[0] <= stage[3] + {data_in, data_in ^ stage[3][31:16]};
      stage[1] <= stage[0] ^ (stage[0] << 13) ^ (stage[0] >> 7);
      stage[2] <= stage[1] + {stage[1][15:0], stage[1][31:16]};
      stage[3] <= stage[2] ^ (stage[2] >> 17) ^ (stage[2] << 5);
    end

  assign mixed = stage[3];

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

  assign recall = total;

endmodule
