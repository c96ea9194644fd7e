// stands in for rfc_engine in the sequencer test: reads the bank in cycle 2, commits in cycle DEPTH
// A tone in range writes its state word plus one, so a lost or doubled update shows in the bank.
module engine_mock
  import rfc_pkg::*;
#(
  parameter int MULT_COUNT = 8,
  parameter int DEPTH = ENGINE_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,
  input  op_t              issue_op,
  input  logic [1:0]       issue_group,
  input  logic [1:0]       issue_line,
  input  logic [10:0]      issue_tone,
  input  logic [63:0]      issue_word,
  input  logic             issue_in_range,
  input  logic [3:0][63:0] bank_rdata,
  input  logic [63:0]      win_wdata,
  input  logic [24:0]      cfg_lambda,
  input  logic [2:0]       cfg_smooth_shift,
  output logic             commit_valid,
  output op_t              commit_op,
  output logic [1:0]       commit_line,
  output logic [10:0]      commit_tone,
  output logic [3:0]       commit_bank_we,
  output logic [3:0]       commit_bank_we_next,
  output logic [63:0]      commit_bank_wdata,
  output logic             commit_fifo_we,
  output logic [63:0]      commit_fifo_wdata,
  output logic             commit_pop,
  output logic             engine_busy
);

  logic        stage_valid [1:DEPTH];
  op_t         stage_op [1:DEPTH];
  logic [1:0]  stage_line [1:DEPTH];
  logic [10:0] stage_tone [1:DEPTH];
  logic [63:0] stage_word [1:DEPTH];
  logic        stage_range [1:DEPTH];
  logic [63:0] stage_state [1:DEPTH];
  logic [24:0] held_lambda;
  logic [2:0]  held_smooth;

  // +hide_bank_writes takes commit_bank_we_next away, to see the sequencer test fail on a bank conflict
  bit hide_bank_writes;
  initial hide_bank_writes = $test$plusargs("hide_bank_writes");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= DEPTH; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      stage_op[1] <= issue_op;
      stage_line[1] <= issue_line;
      stage_tone[1] <= issue_tone;
      stage_word[1] <= issue_word;
      stage_range[1] <= issue_in_range;
      for (int i = 2; i <= DEPTH; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_op[i] <= stage_op[i-1];
        stage_line[i] <= stage_line[i-1];
        stage_tone[i] <= stage_tone[i-1];
        stage_word[i] <= stage_word[i-1];
        stage_range[i] <= stage_range[i-1];
        stage_state[i] <= stage_state[i-1];
      end
      stage_state[3] <= bank_rdata[stage_line[2]];
    end
  end

  function automatic logic [3:0] bank_writes(int stage);
    if (!stage_valid[stage]) begin
      return 4'b0000;
    end
    case (stage_op[stage])
      OP_TONE: return stage_range[stage] ? (4'b0001 << stage_line[stage]) : 4'b0000;
      OP_WINDOW_WRITE: return 4'b0001 << stage_line[stage];
      OP_CLEAR: return 4'b1111;
      default: return 4'b0000;
    endcase
  endfunction

  always_comb begin
    commit_valid = stage_valid[DEPTH];
    commit_op = stage_op[DEPTH];
    commit_line = stage_line[DEPTH];
    commit_tone = stage_tone[DEPTH];
    commit_bank_we = bank_writes(DEPTH);
    commit_bank_we_next = hide_bank_writes ? 4'b0000 : bank_writes(DEPTH - 1);
    commit_bank_wdata = 64'd0;
    commit_fifo_we = 1'b0;
    commit_pop = 1'b0;
    commit_fifo_wdata = stage_word[DEPTH];
    if (stage_valid[DEPTH]) begin
      case (stage_op[DEPTH])
        OP_TONE: begin
          commit_fifo_we = 1'b1;
          commit_pop = 1'b1;
          commit_bank_wdata = stage_state[DEPTH] + 64'd1;
        end
        OP_WINDOW_WRITE: begin
          commit_bank_wdata = win_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    engine_busy = 1'b0;
    for (int i = 1; i <= DEPTH; i++) begin
      engine_busy = engine_busy | stage_valid[i];
    end
  end

  // the configuration may change only while the engine is empty
  always_ff @(posedge clk) begin
    if (rst_n && (engine_busy || issue_valid)) begin
      assert (cfg_lambda == held_lambda && cfg_smooth_shift == held_smooth)
        else $error("configuration changed with an operation in the engine");
    end
    held_lambda <= cfg_lambda;
    held_smooth <= cfg_smooth_shift;
  end

  // Each group takes one operation in four cycles, always in the same phase, and the groups of
  // the slots are fixed: group g in phase g at MULT_COUNT 12, in phase 2 g at MULT_COUNT 8.
  longint cycle = 0;
  longint last_issue [4];
  int     frame = -1;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      frame <= -1;
      for (int g = 0; g < 4; g++) begin
        last_issue[g] <= -1;
      end
    end else if (issue_valid) begin
      int slot_phase;
      int offset;
      slot_phase = MULT_COUNT == 12 ? int'(issue_group) : 2 * int'(issue_group);
      offset = int'((cycle - slot_phase) % 4);
      assert (int'(issue_group) < MULT_COUNT / 4)
        else $error("issue_group %0d at MULT_COUNT %0d", issue_group, MULT_COUNT);
      assert (frame < 0 || offset == frame)
        else $error("issue_group %0d in the wrong phase of the frame", issue_group);
      assert (last_issue[issue_group] < 0 || cycle - last_issue[issue_group] >= 4)
        else $error("group %0d issued twice within four cycles", issue_group);
      if (frame < 0) begin
        frame <= offset;
      end
      last_issue[issue_group] <= cycle;
    end
  end

endmodule
