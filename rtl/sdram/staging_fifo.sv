// ============================================================================
// staging_fifo.sv : single-clock show-ahead FIFO
// ============================================================================

module staging_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 7
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  full,

  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  empty,
  output logic [DEPTH_LOG2:0]   count
);

  localparam int AW = DEPTH_LOG2;

  // Distributed RAM with an asynchronous read, and the head entry in a
  // register. Nothing downstream then waits on a RAM read, and a block RAM,
  // with 4.3 ns from clock to data, is avoided altogether.
  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] mem [0:(1<<AW)-1];
  logic [AW-1:0]    wr_ptr, rd_ptr;
  logic [AW:0]      stored;
  logic             head_valid, stored_any, write, load, take;

  // Counts are kept as registers rather than pointer differences, so that
  // the logic that reads them starts from a flip-flop. Both neighbours of
  // each count are formed ahead of the late push and pop decisions, which
  // then only select one. The caller checks for room before it pushes.
  logic [AW:0] stored_up, stored_down, count_up, count_down;

  assign full        = stored[AW];
  assign write       = push;
  assign stored_up   = stored + 1'b1;
  assign stored_down = stored - 1'b1;
  assign count_up    = count + 1'b1;
  assign count_down  = count - 1'b1;
  assign load  = stored_any && (!head_valid || pop);
  assign take  = pop && head_valid;

  always_ff @(posedge clk)
    if (write) mem[wr_ptr] <= push_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      stored     <= '0;
      stored_any <= 1'b0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) wr_ptr <= wr_ptr + 1'b1;
      if (load)  rd_ptr <= rd_ptr + 1'b1;
      case ({write, load})
        2'b10: begin
          stored     <= stored_up;
          stored_any <= 1'b1;
        end
        2'b01: begin
          stored     <= stored_down;
          stored_any <= stored != (AW+1)'(1);
        end
        default: ;
      endcase
      case ({write, take})
        2'b10:   count <= count_up;
        2'b01:   count <= count_down;
        default: ;
      endcase
      if (load)      head_valid <= 1'b1;
      else if (take) head_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load) head <= mem[rd_ptr];

  assign empty = !head_valid;

endmodule
