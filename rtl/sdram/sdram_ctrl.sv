// ============================================================================
// sdram_ctrl.sv : 32-bit SDR SDRAM controller, CL3 at 133 MHz
// ============================================================================

module sdram_ctrl #(
  parameter int POWERUP_CYCLES = 26_667,  // 200 us, assumed datasheet figure
  parameter int CAPTURE_EDGES  = 4        // command pin edge to read capture edge
) (
  input  logic        clk,
  input  logic        rst,

  // A request never crosses a 512-word row. mem_wmask is in DQM sense: a set
  // bit leaves that byte unwritten.
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [22:0] mem_addr,
  input  logic [4:0]  mem_len,
  output logic        mem_ready,
  input  logic [31:0] mem_wdata,
  input  logic [3:0]  mem_wmask,
  output logic        mem_wdata_take,
  output logic [31:0] mem_rdata,
  output logic        mem_rdata_valid,
  output logic        init_done,

  // Pins, each driven from or sampled into its I/O cell register
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // ==========================================================================
  // Device figures in mem_clk cycles (7.5 ns)
  // ==========================================================================
  // All of them are assumed datasheet figures for a 256 Mbit x32 part.
  localparam int T_RP     = 2;      // 15 ns, assumed
  localparam int T_RCD    = 2;      // 15 ns, assumed
  localparam int T_RAS    = 6;      // 42 ns, assumed
  localparam int T_RFC    = 9;      // 66 ns, assumed
  localparam int T_WR     = 2;      // 2 clk, assumed
  localparam int T_MRD    = 2;      // 2 clk, assumed
  localparam int INIT_REFRESHES = 2;

  // 8,192 refreshes per 64 ms (assumed) allow 1,040 cycles between them. The
  // request is raised every 1,000 cycles, so that an access already accepted
  // can finish before the refresh and the average stays below 7.8 us.
  localparam int REFRESH_INTERVAL = 1000;

  // A write may drive DQ only after the last read word and the SDRAM's
  // turn-off time (tHZ 5.4 ns, assumed). With the SDRAM clock half a cycle
  // late that is the fourth cycle after the burst stop.
  localparam int TURNAROUND = 4;

  // Decision to two fabric registers, to pin register, to capture register,
  // to the mem_rdata register
  localparam int READ_LATENCY = 3 + CAPTURE_EDGES + 1;

  // The tWR and refresh shortcuts of the sequencer rest on these figures
  if (T_WR > 2 || T_RP < 2 || T_RCD < 2 || T_RFC < 2 || T_MRD < 2) begin : g_figure_check
    $error("the sequencer's tWR, refresh and wait_zero shortcuts need tWR <= 2 and other waits >= 2");
  end

  // Mode register: full-page bursts, sequential, CL3, burst writes
  localparam logic [11:0] MODE_REGISTER = 12'b00_0_00_011_0_111;

  // Commands as {cs_n, ras_n, cas_n, we_n}: NOP 0111, ACTIVE 0011, READ 0101,
  // WRITE 0100, BURST STOP 0110, PRECHARGE 0010, REFRESH 0001, MODE 0000

  typedef enum logic [2:0] {
    S_POWERUP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_BURST,
    S_STOP
  } state_t;

  typedef enum logic [1:0] {
    ROW_HIT,
    ROW_CONFLICT,
    ROW_CLOSED
  } row_state_t;

  // ==========================================================================
  // Power-up record
  // ==========================================================================
  // Set once after the first initialization and never reset, so a later
  // mem_clk reset skips the 200 us wait and keeps CKE high. The SDRAM stays
  // powered then, and the short sequence (precharge all, two refreshes, mode
  // register) brings it back from any state.
  /* verilator lint_off PROCASSINIT */
  logic powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // ==========================================================================
  // State
  // ==========================================================================
  // The bitstream starts state at its reset value. Saying so here keeps
  // powered, which has no reset, from sampling an unknown state in a
  // four-state simulation before the first reset edge.
  /* verilator lint_off PROCASSINIT */
  state_t      state = S_POWERUP;
  /* verilator lint_on PROCASSINIT */
  logic [14:0] powerup_count;
  logic        powerup_done;
  logic [3:0]  wait_count, wait_next;
  logic [2:0]  turn_count, turn_next;
  logic        wait_zero, turn_zero;
  logic [1:0]  init_refreshes;
  logic [$clog2(REFRESH_INTERVAL)-1:0] refresh_count;
  logic        refresh_due;

  logic [3:0]       bank_open;
  logic [3:0][11:0] bank_row;
  logic [3:0][2:0]  precharge_wait;
  logic [3:0]       precharge_ok;      // precharge_wait is zero

  // Held request
  logic        req_held;
  logic        req_we;
  logic [1:0]  req_bank;
  logic [11:0] req_row;
  logic [8:0]  req_column;
  logic [4:0]  req_len;
  row_state_t  req_row_state;

  // Access in progress
  logic        cur_we;
  logic [4:0]  burst_left;

  // ==========================================================================
  // Request port
  // ==========================================================================
  logic        accept;
  logic [1:0]  in_bank;
  logic [11:0] in_row;

  assign mem_ready = init_done && !refresh_due &&
                     ((state == S_IDLE && !req_held) || (state == S_BURST && burst_left == 5'd1));
  assign accept    = mem_req && mem_ready;
  assign in_bank   = mem_addr[10:9];
  assign in_row    = mem_addr[22:11];

  // The row is compared in every bank at once and the bank chosen after,
  // which keeps the address multiplexer off the compare
  logic [3:0] in_row_open;

  always_comb
    for (int b = 0; b < 4; b++) in_row_open[b] = bank_open[b] && bank_row[b] == in_row;

  // ==========================================================================
  // Command choice
  // ==========================================================================
  logic        issue_rw, issue_active, issue_precharge, issue_precharge_all;
  logic        issue_refresh, issue_mode, issue_stop;
  logic        write_word, read_word;
  logic        refresh_close, refresh_now;
  logic        rw_allowed;


  // Reads may follow anything, writes may follow writes, and a write after a
  // read waits for the bus to turn round
  assign rw_allowed = req_row_state == ROW_HIT && (!req_we || turn_zero);

  always_comb begin
    issue_rw            = 1'b0;
    issue_active        = 1'b0;
    issue_precharge     = 1'b0;
    issue_precharge_all = 1'b0;
    issue_refresh       = 1'b0;
    issue_mode          = 1'b0;
    issue_stop          = 1'b0;

    case (state)
      S_INIT_PRECHARGE: issue_precharge_all = wait_zero;
      S_INIT_REFRESH:   issue_refresh       = wait_zero;
      S_INIT_MODE:      issue_mode          = wait_zero;

      S_IDLE:
        if (wait_zero) begin
          if (req_held) begin
            case (req_row_state)
              ROW_HIT:      issue_rw        = rw_allowed;
              ROW_CONFLICT: issue_precharge = precharge_ok[req_bank];
              default:      issue_active    = 1'b1;
            endcase
          end else if (refresh_due) begin
            issue_precharge_all = refresh_close;
            issue_refresh       = refresh_now;
          end
        end

      // Chain a compatible held request, or stop the full-page burst
      S_STOP:
        if (req_held && rw_allowed && (cur_we || !req_we)) issue_rw   = 1'b1;
        else                                               issue_stop = 1'b1;

      default: ;
    endcase
  end

  assign write_word = (issue_rw && req_we) || (state == S_BURST && cur_we);
  assign read_word  = (issue_rw && !req_we) || (state == S_BURST && !cur_we);

  // Command spacing. The zero flags are registered with the counts, so that
  // the command choice starts from flip-flops. Every wait is at least two
  // cycles, so a command that starts one always clears wait_zero.
  logic wait_start;

  assign wait_start = issue_precharge || issue_precharge_all || issue_active || issue_refresh || issue_mode;

  always_comb begin
    wait_next = (wait_count != 4'd0) ? wait_count - 1'b1 : 4'd0;
    if (issue_precharge || issue_precharge_all) wait_next = 4'(T_RP - 1);
    if (issue_active)                           wait_next = 4'(T_RCD - 1);
    if (issue_refresh)                          wait_next = 4'(T_RFC - 1);
    if (issue_mode)                             wait_next = 4'(T_MRD - 1);

    turn_next = (turn_count != 3'd0) ? turn_count - 1'b1 : 3'd0;
    if (state == S_STOP && !cur_we)             turn_next = 3'(TURNAROUND - 1);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk)
    if (state == S_INIT_MODE && issue_mode) powered <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= S_POWERUP;
      powerup_count  <= '0;
      powerup_done   <= 1'b0;
      wait_count     <= '0;
      wait_zero      <= 1'b1;
      init_refreshes <= '0;
      turn_count     <= '0;
      turn_zero      <= 1'b1;
      refresh_count  <= '0;
      refresh_due    <= 1'b0;
      init_done      <= 1'b0;
      bank_open      <= '0;
      refresh_close  <= 1'b0;
      refresh_now    <= 1'b0;
      bank_row       <= '0;
      precharge_wait <= '0;
      precharge_ok   <= '1;
      req_held       <= 1'b0;
      req_we         <= 1'b0;
      req_bank       <= '0;
      req_row        <= '0;
      req_column     <= '0;
      req_len        <= '0;
      req_row_state  <= ROW_CLOSED;
      cur_we         <= 1'b0;
      burst_left     <= '0;
    end else begin

      // Timers
      wait_count <= wait_next;
      wait_zero  <= !wait_start && wait_count <= 4'd1;
      turn_count <= turn_next;
      turn_zero  <= turn_next == 3'd0;

      // Only tRAS is counted here. Precharges are issued from S_IDLE alone,
      // which follows the last write word by at least two cycles (through
      // S_STOP), and that covers tWR.
      for (int b = 0; b < 4; b++) begin
        logic [2:0] next_wait;
        next_wait = (precharge_wait[b] != 3'd0) ? precharge_wait[b] - 1'b1 : 3'd0;
        if (issue_active && req_bank == 2'(b))
          next_wait = 3'(T_RAS - 1);
        precharge_wait[b] <= next_wait;
        precharge_ok[b]   <= next_wait == 3'd0;
      end

      // The refresh choice is made from bank state one cycle old, to keep
      // it off the command path. Every command that opens a bank or starts
      // tRAS leaves wait_zero low in the next cycle, so no refresh command
      // can act on a stale value.
      refresh_close <= bank_open != 4'd0 && &precharge_ok;
      refresh_now   <= bank_open == 4'd0;

      // The end of the wait is compared a cycle ahead. After a reset alone
      // it waits out tRAS and tWR of a command cut short.
      powerup_done <= state == S_POWERUP && !powerup_done &&
                      ((powered && powerup_count == 15'd14) || powerup_count == 15'(POWERUP_CYCLES - 2));

      // Refresh requests
      if (init_done) begin
        if (refresh_count == $bits(refresh_count)'(REFRESH_INTERVAL - 1)) begin
          refresh_count <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 1'b1;
        end
      end

      // Request capture
      if (accept) begin
        req_held   <= 1'b1;
        req_we     <= mem_we;
        req_bank   <= in_bank;
        req_row    <= in_row;
        req_column <= mem_addr[8:0];
        req_len    <= mem_len;
        if (in_row_open[in_bank])              req_row_state <= ROW_HIT;
        else if (!bank_open[in_bank])          req_row_state <= ROW_CLOSED;
        else                                   req_row_state <= ROW_CONFLICT;
      end

      case (state)
        S_POWERUP:
          if (powerup_done) state <= S_INIT_PRECHARGE;
          else              powerup_count <= powerup_count + 1'b1;

        S_INIT_PRECHARGE:
          if (issue_precharge_all) begin
            init_refreshes <= 2'(INIT_REFRESHES);
            state          <= S_INIT_REFRESH;
          end

        S_INIT_REFRESH:
          if (issue_refresh) begin
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 2'd1) state <= S_INIT_MODE;
          end

        S_INIT_MODE:
          if (issue_mode) begin
            init_done <= 1'b1;
            state     <= S_IDLE;
          end

        S_IDLE: begin
          if (issue_precharge) begin
            bank_open[req_bank] <= 1'b0;
            req_row_state       <= ROW_CLOSED;
          end
          if (issue_active) begin
            bank_open[req_bank] <= 1'b1;
            bank_row[req_bank]  <= req_row;
            req_row_state       <= ROW_HIT;
          end
          if (issue_precharge_all) bank_open   <= '0;
          if (issue_refresh)       refresh_due <= 1'b0;
        end

        S_BURST: begin
          burst_left <= burst_left - 1'b1;
          if (burst_left == 5'd1) state <= S_STOP;
        end

        S_STOP:
          if (issue_stop) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase

      // Read or write command, from the idle state or chained at a stop
      if (issue_rw) begin
        req_held   <= 1'b0;
        cur_we     <= req_we;
        burst_left <= req_len - 1'b1;
        if (req_len == 5'd1) state <= S_STOP;
        else                 state <= S_BURST;
      end
    end

  // ==========================================================================
  // Pin values
  // ==========================================================================
  // Every pin value passes two fabric registers before its I/O cell register.
  // The second one takes mem_wdata, so that mem_wdata_take leaves this unit
  // from a flip-flop, and the long route to the die edge starts from one.
  logic        cke_next;
  logic [3:0]  command_next;
  logic [1:0]  bank_next;
  logic [11:0] address_next;

  /* verilator lint_off PROCASSINIT */
  logic        stage_cke = 1'b0;
  logic        pin_cke   = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0]  stage_command;
  logic [1:0]  stage_bank;
  logic [11:0] stage_address;
  logic        stage_write;
  logic [3:0]  pin_command;
  logic [1:0]  pin_bank;
  logic [11:0] pin_address;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_data;
  logic        pin_release;
  logic [31:0] pin_data_in;

  // CKE rises halfway through the power-up wait
  assign cke_next = powered || powerup_count >= 15'(POWERUP_CYCLES / 2);

  // The issue signals are exclusive, so each command pin is a plain OR of
  // the commands that pull it low. Once the SDRAM has been set up, a reset
  // sends burst stops, so that a full-page burst cut by it ends at once
  // instead of running through its row.
  logic reset_stop;

  assign reset_stop = state == S_POWERUP && powered;

  always_comb begin
    command_next[3] = 1'b0;
    command_next[2] = !(issue_active || issue_precharge || issue_precharge_all || issue_refresh || issue_mode);
    command_next[1] = !(issue_rw || issue_refresh || issue_mode);
    command_next[0] = !((issue_rw && req_we) || issue_precharge || issue_precharge_all || issue_mode ||
                        issue_stop || reset_stop);

    // A10 stays low for reads, writes and single-bank precharges
    if (issue_active)             address_next = req_row;
    else if (issue_precharge_all) address_next = 12'h400;
    else if (issue_mode)          address_next = MODE_REGISTER;
    else                          address_next = {3'b000, req_column};

    bank_next = issue_mode ? 2'b00 : req_bank;
  end

  // The I/O cells have no reset. Reset reaches the pins through the state,
  // which it holds at S_POWERUP, one edge later.
  // CKE stays high through a later reset, because the part keeps its
  // initialization, so it starts from its power-up value instead of a reset
  always_ff @(posedge clk) begin
    stage_cke     <= cke_next;
    pin_cke       <= stage_cke;
    stage_command <= command_next;
    stage_bank    <= bank_next;
    stage_address <= address_next;

    pin_command <= stage_command;
    pin_bank    <= stage_bank;
    pin_address <= stage_address;
    pin_dqm     <= !init_done ? 4'hF : (stage_write ? mem_wmask : 4'h0);
    pin_data    <= mem_wdata;
    pin_release <= !stage_write;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_write <= 1'b0;
    else     stage_write <= write_word;

  assign mem_wdata_take = stage_write;

  sdram_pins u_pins (
    .clk         (clk),
    .cke         (pin_cke),
    .command     (pin_command),
    .bank        (pin_bank),
    .address     (pin_address),
    .dqm         (pin_dqm),
    .data_out    (pin_data),
    .data_release(pin_release),
    .data_in     (pin_data_in),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // ==========================================================================
  // Read data return
  // ==========================================================================
  // The SDRAM clock lags mem_clk by L = 2.625 ns (PLL B output CLKOS), so a
  // READ launched at edge k is registered by the SDRAM at k + L. Word 0 is
  // valid at the FPGA input register from
  //   k + L + 2T + tAC + D = k + 23.03 + D ns
  // until
  //   k + L + 3T + tOH + D = k + 27.83 + D ns,
  // where D is the output cell, both board traces and the input buffer
  // (3.0 to 6.0 ns, assumed) and tAC 5.4 ns and tOH 2.7 ns are assumed
  // datasheet figures. The edge at k + 4 (30 ns) captures it with 4.0 ns of
  // setup and 0.8 ns of hold at D = 3.0 ns, and 1.0 ns of setup and 3.8 ns
  // of hold at D = 6.0 ns. A model without board delays presents word 0 one
  // edge earlier and needs CAPTURE_EDGES = 3.
  logic [READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[READ_LATENCY-2:0], read_word};

  always_ff @(posedge clk)
    mem_rdata <= pin_data_in;

  assign mem_rdata_valid = read_pipe[READ_LATENCY-1];

endmodule
