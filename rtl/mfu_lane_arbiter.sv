module mfu_lane_arbiter
  import mfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [STREAMS-1:0]             command_valid,
  input  lane_command_t [STREAMS-1:0]    command,
  input  logic [STREAMS-1:0]             command_accept,
  output logic [STREAMS-1:0]             lanes_ready,
  input  logic [LANES-1:0]               retire,
  input  logic [LANES-1:0][1:0]          retire_stream,
  input  logic [LANES-1:0]               retire_word,
  input  logic [LANES-1:0]               retire_early,
  input  logic [LANES-1:0]               retire_file,
  input  logic [LANES-1:0][2:0]          retire_slot,
  output logic [LANES-1:0]               lanes_free,
  output logic [STREAMS-1:0]             stream_idle,
  output logic [STREAMS-1:0]             stream_word_idle
);

  logic [LANES-1:0][1:0]            owner;
  logic [LANES-1:0][2:0]            count;
  logic [LANES-1:0][2:0]            word_count;
  logic [LANES-1:0][1:0][7:0]       pending;
  logic [LANES-1:0][1:0][2:0]       offset;

  logic [STREAMS-1:0][LANES-1:0]    clear_mask;
  logic [LANES-1:0][2:0]            count_now;
  logic [LANES-1:0][1:0][7:0]       pending_now;
  logic                             checking;
  logic [STREAMS-1:0][LANES-1:0]    reserved;
  logic [STREAMS-1:0][LANES-1:0]    blocked;

  // clears that a stream has on offer; stage B goes first, then the composite stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      clear_mask[s] = '0;
      if (command_valid[s] && command[s].kind == COMMAND_TERM && command[s].clear) begin
        clear_mask[s] = command[s].lanes;
      end
    end
    reserved[STREAM_B] = '0;
    reserved[STREAM_COMPOSITE] = clear_mask[STREAM_B];
    reserved[STREAM_COLUMN] = clear_mask[STREAM_B] | clear_mask[STREAM_COMPOSITE];
  end

  // a file-only result that retires in this cycle frees its credit and its file slot for a
  // command in the same cycle, because the file is written at the same edge and read four
  // cycles later; a word write waits for its port grant and is left out to keep this path short
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      count_now[lane] = count[lane] - {2'd0, retire_early[lane]};
      pending_now[lane] = pending[lane];
      if (retire_early[lane] && retire_file[lane]) begin
        pending_now[lane][retire_stream[lane] == 2'(STREAM_B)][retire_slot[lane]] = 1'b0;
      end
    end
  end

  // lane conditions of each stream's command, one bit a lane, then reduced
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [2:0] write_index;
        logic [2:0] read_index;
        logic       side;

        side = s == STREAM_B;
        write_index = command[s].write_slot + offset[lane][side];
        read_index = command[s].b_address[2:0] + offset[lane][side];
        blocked[s][lane] = 1'b0;
        if (command[s].clear) begin
          if (count_now[lane] != 3'd0 && owner[lane] != 2'(s)) begin
            blocked[s][lane] = 1'b1;
          end
          if (count_now[lane] >= 3'(LANE_CREDITS)) begin
            blocked[s][lane] = 1'b1;
          end
          if (reserved[s][lane]) begin
            blocked[s][lane] = 1'b1;
          end
          if (command[s].write_file && pending_now[lane][side][write_index]) begin
            blocked[s][lane] = 1'b1;
          end
        end
        if (command[s].b_source == SOURCE_FILE && pending_now[lane][side][read_index]) begin
          blocked[s][lane] = 1'b1;
        end
      end
      lanes_ready[s] = command[s].kind != COMMAND_TERM || (blocked[s] & command[s].lanes) == '0;
    end
  end

  // ownership, credits and the file interlock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      owner <= '0;
      count <= '0;
      word_count <= '0;
      pending <= '0;
      offset <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic       started;
        logic       started_word;
        logic [2:0] retired_count;

        started = 1'b0;
        started_word = 1'b0;

        // a slot freed and taken again in one cycle stays taken
        if (retire[lane] && retire_file[lane]) begin
          pending[lane][retire_stream[lane] == 2'(STREAM_B)][retire_slot[lane]] <= 1'b0;
        end
        for (int s = 0; s < STREAMS; s++) begin
          if (command_accept[s] && command[s].lanes[lane]) begin
            if (command[s].kind == COMMAND_TERM && command[s].clear) begin
              started = 1'b1;
              started_word = command[s].write_word;
              owner[lane] <= 2'(s);
              if (command[s].write_file) begin
                pending[lane][s == STREAM_B][command[s].write_slot + offset[lane][s == STREAM_B]] <= 1'b1;
              end
            end
            if (command[s].kind == COMMAND_BASE) begin
              if (command[s].relative) begin
                offset[lane][s == STREAM_B] <= offset[lane][s == STREAM_B] + command[s].write_slot;
              end else begin
                offset[lane][s == STREAM_B] <= command[s].write_slot;
              end
            end
          end
        end

        retired_count = {2'd0, retire[lane]};
        count[lane] <= count[lane] + {2'd0, started} - retired_count;
        word_count[lane] <= word_count[lane] + {2'd0, started_word} - {2'd0, retire[lane] && retire_word[lane]};
      end
    end
  end

  // status for the stages
  always_comb begin
    stream_idle = '1;
    stream_word_idle = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_free[lane] = count[lane] == 3'd0;
      for (int s = 0; s < STREAMS; s++) begin
        if (owner[lane] == 2'(s) && count[lane] != 3'd0) begin
          stream_idle[s] = 1'b0;
        end
        if (owner[lane] == 2'(s) && word_count[lane] != 3'd0) begin
          stream_word_idle[s] = 1'b0;
        end
      end
    end
  end

  // a lane stays with one stream from the first term of an accumulation to its write-back
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (checking && command_accept[s] && command[s].kind == COMMAND_TERM && command[s].lanes[lane]) begin
          if (command[s].clear) begin
            assert (count[lane] == 3'd0 || owner[lane] == 2'(s));
          end else begin
            assert (count[lane] != 3'd0 && owner[lane] == 2'(s));
          end
        end
      end
    end
  end

endmodule
