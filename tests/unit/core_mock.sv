// stands in for the sequencer and the engine: pops for each issue slot, commits DEPTH cycles after the slot
module core_mock
  import rfc_pkg::*;
#(
  parameter int MULT_COUNT = 12,
  parameter int DEPTH = ENGINE_DEPTH
) (
  input  logic        gclk_core,
  input  logic        core_rst_n,
  input  logic        issue_hold,
  input  logic        stop_pending_core,
  input  logic        out_room_core,
  input  logic        in_pop_valid,
  input  logic [63:0] in_pop_data,
  output logic        in_pop_ready,
  output logic        commit_pop,
  output logic        commit_fifo_we,
  output logic [63:0] commit_fifo_wdata,
  output logic        seq_idle,
  input  logic        win_go,
  output logic        win_done,
  output logic [63:0] win_done_rdata
);

  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic        slot_next;
  logic [DEPTH-1:0] stage_valid;
  logic [63:0] stage_data [DEPTH];
  logic        pop;
  logic        win_started;
  logic [3:0]  win_timer;
  logic [63:0] result;

  // the pop takes the place of the choice in the cycle before a slot
  assign phase_next = phase + 2'd1;
  assign slot_next = MULT_COUNT == 12 ? (phase_next != 2'd3) : !phase_next[0];
  assign in_pop_ready = slot_next & out_room_core & ~(issue_hold & ~stop_pending_core);
  assign pop = in_pop_valid & in_pop_ready;

  always_comb begin
    result = '0;
    result[23:0] = stage_data[DEPTH - 1][23:0];
    result[47:24] = ~stage_data[DEPTH - 1][23:0];
    result[60:48] = stage_data[DEPTH - 1][60:48];
    result[61] = 1'b1;
    result[62] = stage_data[DEPTH - 1][61];
  end

  always_ff @(posedge gclk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 2'd0;
      stage_valid <= '0;
      for (int i = 0; i < DEPTH; i++) stage_data[i] <= '0;
      commit_pop <= 1'b0;
      commit_fifo_we <= 1'b0;
      commit_fifo_wdata <= '0;
      win_started <= 1'b0;
      win_timer <= '0;
      win_done <= 1'b0;
      win_done_rdata <= '0;
    end else begin
      phase <= phase_next;
      stage_valid <= {stage_valid[DEPTH-2:0], pop};
      stage_data[0] <= in_pop_data;
      for (int i = 1; i < DEPTH; i++) stage_data[i] <= stage_data[i - 1];
      commit_pop <= stage_valid[DEPTH - 1];
      commit_fifo_we <= stage_valid[DEPTH - 1];
      commit_fifo_wdata <= result;
      win_done <= 1'b0;
      if (win_go && !win_started) begin
        win_started <= 1'b1;
        win_timer <= 4'd9;
      end else if (win_started && win_timer != 0) begin
        win_timer <= win_timer - 1'b1;
        if (win_timer == 4'd1) begin
          win_done <= 1'b1;
          win_done_rdata <= 64'h0123_4567_89AB_CDEF;
        end
      end else if (!win_go) begin
        win_started <= 1'b0;
      end
    end
  end

  assign seq_idle = (stage_valid == '0) & ~commit_pop & ~win_started;

endmodule
