// ============================================================================
// arb_seg_queue.sv : block-RAM segment queue with a known next entry
// ============================================================================

module arb_seg_queue #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 10,
  parameter int POS_W      = 32
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  full,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  next_known,   // pop allowed
  input  logic                  pop,

  // head_data[POS_W-1:0] lies before mark_pos (modular compare)
  input  logic [POS_W-1:0]      mark_pos,
  output logic                  head_before_mark,

  output logic [DEPTH_LOG2:0]   count        // block RAM part only
);

  // The head register is loaded in the cycle an entry enters an empty queue,
  // and the entry behind it is always held in a register or known absent, so
  // a pop reloads the head in the same cycle. The block RAM holds the rest.
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_LOG2-1:0] wr_addr, rd_addr;
  logic [DEPTH_LOG2:0] ram_count;
  logic                read_pending;
  logic [WIDTH-1:0]    ram_q;

  logic                next_valid;
  logic [WIDTH-1:0]    next_data;

  assign full       = ram_count == (DEPTH_LOG2+1)'(DEPTH);
  assign next_known = next_valid || (ram_count == '0 && !read_pending);
  assign count      = ram_count;

  // --------------------------------------------------------------------------
  // Register stage
  // --------------------------------------------------------------------------
  logic             ram_idle, to_ram, ram_read;
  logic [1:0]       kept;
  logic [WIDTH-1:0] slot0, slot1;
  logic             slot0_valid, slot1_valid;

  assign ram_idle = ram_count == '0 && !read_pending;

  // Entries left in the registers after this cycle's pop, in order
  always_comb begin
    slot0       = head_data;
    slot1       = next_data;
    slot0_valid = head_valid;
    slot1_valid = next_valid;
    if (pop) begin
      slot0       = next_data;
      slot0_valid = next_valid;
      slot1_valid = 1'b0;
    end
    kept = 2'(slot0_valid) + 2'(slot1_valid);

    // Read data from the RAM always fills the second place. The head stays
    // valid while the RAM holds entries, and a pop waits for the second
    // place to be known, so the head never comes from the RAM.
    if (read_pending) begin
      slot1       = ram_q;
      slot1_valid = 1'b1;
    end
  end

  assign to_ram = push && !(ram_idle && kept != 2'd2);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= slot0_valid || (push && !to_ram);
      next_valid <= slot1_valid || (push && !to_ram && slot0_valid);
    end

  always_ff @(posedge clk) begin
    head_data <= slot0_valid ? slot0 : push_data;
    next_data <= slot1_valid ? slot1 : push_data;
  end

  // --------------------------------------------------------------------------
  // Head compare
  // --------------------------------------------------------------------------
  logic [POS_W-1:0] mark_distance;

  assign mark_distance    = head_data[POS_W-1:0] - mark_pos;
  assign head_before_mark = mark_distance[POS_W-1];

  // --------------------------------------------------------------------------
  // Block RAM
  // --------------------------------------------------------------------------
  // Refill the register stage once its second place is empty. Judged from
  // registers only, so a pop waits a cycle longer for the next entry.
  assign ram_read = ram_count != '0 && !read_pending && !next_valid;

  // Both counts are formed from registers, so a late push only selects
  logic [DEPTH_LOG2:0] ram_count_up, ram_count_same;

  assign ram_count_same = ram_count - (DEPTH_LOG2+1)'(ram_read);
  assign ram_count_up   = ram_count_same + 1'b1;

  always_ff @(posedge clk)
    if (to_ram) mem[wr_addr] <= push_data;

  always_ff @(posedge clk)
    if (ram_read) ram_q <= mem[rd_addr];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_addr      <= '0;
      rd_addr      <= '0;
      ram_count    <= '0;
      read_pending <= 1'b0;
    end else begin
      if (to_ram)   wr_addr <= wr_addr + 1'b1;
      if (ram_read) rd_addr <= rd_addr + 1'b1;
      ram_count    <= to_ram ? ram_count_up : ram_count_same;
      read_pending <= ram_read;
    end

endmodule
