// Script sequencer. In host role each thread fetches its script words one at a time, keeps one
// word in progress and one prefetched, and offers its next request; a round-robin pick fills the
// staged request that the transmitter takes, with the lowest free tag found over the open bits and
// the next seed. In module role the staged request is the next completion from the queue instead.
module lex_seq
  import lex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic running,
  input  logic run_start,
  input  logic restart,
  input  logic role,
  input  logic [THREADS-1:0] thread_en,
  input  logic [THREADS-1:0][7:0] thread_start,
  input  logic [30:0] seed,

  // Script fetch
  output logic scr_req,
  output logic [7:0] scr_addr,
  input  logic [63:0] scr_rdata,
  input  logic scr_rvalid,

  // Tags
  input  logic [255:0] tag_open,
  input  logic [255:0][3:0] tag_gen,
  input  logic tags_idle,

  // Completion queue
  output logic pop,
  input  logic queue_ready,
  input  logic [47:0] queue_entry,

  // Staged request
  output logic req_valid,
  output logic [2:0] req_type,
  output logic [7:0] req_tag,
  output logic [3:0] req_gen,
  output logic [3:0] req_thread,
  output logic [39:0] req_line,
  output logic [30:0] req_seed,
  input  logic take,

  output logic done
);

  localparam int INDEX_WIDTH = $clog2(THREADS);

  localparam logic [1:0] OP_END = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_LOOP = 2'd3;

  logic [THREADS-1:0][7:0] pc;
  logic [THREADS-1:0] waiting;
  logic [THREADS-1:0] ended;
  logic [THREADS-1:0] loop_active;
  logic [THREADS-1:0][15:0] loop_left;
  logic [THREADS-1:0] next_valid;
  logic [THREADS-1:0][62:0] next_word;
  logic [THREADS-1:0] cur_valid;
  logic [THREADS-1:0] cur_write;
  logic [THREADS-1:0][15:0] cur_left;
  logic [THREADS-1:0][5:0] cur_stride;
  logic [THREADS-1:0][39:0] cur_line;
  logic [THREADS-1:0] finished;

  // Fetch arbitration
  logic [THREADS-1:0] fetch_request;
  logic fetch_any;
  logic [INDEX_WIDTH-1:0] fetch_pick;

  for (genvar t = 0; t < THREADS; t++) begin : g_fetch_request
    assign fetch_request[t] = running && !role && thread_en[t] && !ended[t] && !waiting[t] && !next_valid[t];
  end

  lex_round_robin #(
    .COUNT(THREADS)
  ) u_fetch_arbiter (
    .clk(clk),
    .rst(rst),
    .request(fetch_request),
    .advance(fetch_any),
    .any(fetch_any),
    .pick(fetch_pick)
  );

  // Fetches in flight: the word comes back three cycles after the request
  logic [INDEX_WIDTH-1:0] fetch_thread;
  logic [2:0] track_valid;
  logic [2:0][INDEX_WIDTH-1:0] track_thread;
  logic word_return;
  logic word_ok;
  logic [INDEX_WIDTH-1:0] word_thread;
  logic [63:0] word;
  logic [1:0] word_op;

  always_ff @(posedge clk) begin
    scr_addr <= pc[fetch_pick];
    fetch_thread <= fetch_pick;
    track_thread <= {track_thread[1:0], fetch_thread};
    word_thread <= track_thread[2];
    word <= scr_rdata;
    if (rst || run_start) begin
      scr_req <= 1'b0;
      track_valid <= '0;
      word_return <= 1'b0;
      word_ok <= 1'b0;
    end else begin
      scr_req <= fetch_any;
      track_valid <= {track_valid[1:0], scr_req};
      word_return <= track_valid[2];
      word_ok <= track_valid[2] && scr_rvalid;
    end
  end

  assign word_op = word[63:62];

  // Threads
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic mine;
    logic store;
    logic issue;
    logic last;

    assign mine = word_return && word_thread == INDEX_WIDTH'(t);
    assign store = mine && word_ok && word_op inside {OP_READ, OP_WRITE};
    assign issue = take && !role && req_thread == 4'(t);
    assign last = cur_left[t] == 16'd0;
    assign finished[t] = !thread_en[t] || (ended[t] && !cur_valid[t] && !next_valid[t]);

    always_ff @(posedge clk) begin
      if (rst || run_start) begin
        pc[t] <= thread_start[t];
        waiting[t] <= 1'b0;
        ended[t] <= 1'b0;
        loop_active[t] <= 1'b0;
        next_valid[t] <= 1'b0;
        cur_valid[t] <= 1'b0;
      end else begin
        if (fetch_any && fetch_pick == INDEX_WIDTH'(t)) begin
          waiting[t] <= 1'b1;
        end
        if (mine) begin
          waiting[t] <= 1'b0;
        end

        // Control flow
        if (mine && word_ok) begin
          case (word_op)
            OP_END: begin
              ended[t] <= 1'b1;
            end
            OP_LOOP: begin
              if (loop_active[t] ? loop_left[t] != 16'd0 : word[61:46] != 16'd0) begin
                pc[t] <= word[7:0];
              end else begin
                pc[t] <= pc[t] + 8'd1;
              end
              if (!loop_active[t]) begin
                loop_active[t] <= word[61:46] != 16'd0;
                loop_left[t] <= word[61:46] - 16'd1;
              end else if (loop_left[t] != 16'd0) begin
                loop_left[t] <= loop_left[t] - 16'd1;
              end else begin
                loop_active[t] <= 1'b0;
              end
            end
            default: begin
              pc[t] <= pc[t] + 8'd1;
            end
          endcase
        end

        // Request issued: step the address, or move on to the prefetched word
        if (issue) begin
          if (!last) begin
            cur_left[t] <= cur_left[t] - 16'd1;
            cur_line[t] <= cur_line[t] + 40'(cur_stride[t]);
          end else if (next_valid[t]) begin
            {cur_write[t], cur_left[t], cur_stride[t], cur_line[t]} <= next_word[t];
            next_valid[t] <= 1'b0;
          end else begin
            cur_valid[t] <= 1'b0;
          end
        end

        // New READ or WRITE word
        if (store) begin
          if (!cur_valid[t] || (issue && last)) begin
            {cur_write[t], cur_left[t], cur_stride[t], cur_line[t]} <= {word_op == OP_WRITE, word[61:0]};
            cur_valid[t] <= 1'b1;
          end else begin
            next_word[t] <= {word_op == OP_WRITE, word[61:0]};
            next_valid[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Free tag search, with the staged tag masked until the transmitter takes it. The mask is kept
  // as two decoded halves of the tag so that the search is not preceded by an 8-to-256 decode.
  logic [15:0] staged_high;
  logic [15:0] staged_low;
  logic [255:0] staged;
  logic find_found;
  logic [7:0] find_tag;
  logic free_found;
  logic [7:0] free_tag;

  for (genvar i = 0; i < 256; i++) begin : g_staged
    assign staged[i] = req_valid && staged_high[i/16] && staged_low[i%16];
  end

  lex_tag_find u_tag_find (
    .busy(tag_open | staged),
    .found(find_found),
    .tag(find_tag)
  );

  always_ff @(posedge clk) begin
    free_tag <= find_tag;
    if (rst) begin
      free_found <= 1'b0;
    end else begin
      free_found <= find_found;
    end
  end

  // Request arbitration in host role
  logic issue_any;
  logic [INDEX_WIDTH-1:0] issue_pick;
  logic stage_host;
  logic [30:0] next_seed;

  lex_round_robin #(
    .COUNT(THREADS)
  ) u_issue_arbiter (
    .clk(clk),
    .rst(rst),
    .request(role ? '0 : cur_valid),
    .advance(stage_host),
    .any(issue_any),
    .pick(issue_pick)
  );

  assign stage_host = running && !role && !req_valid && issue_any && free_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seed <= '0;
    end else if (run_start) begin
      next_seed <= seed;
    end else if (stage_host) begin
      next_seed <= next_seed + SEED_STEP;
    end
  end

  // Completions in module role: two queue entries fetched ahead of the staged one
  logic [1:0][47:0] ahead_entry;
  logic [1:0] ahead_count;
  logic pop_pending;
  logic arrive;
  logic stage_module;

  assign pop = running && role && queue_ready && !restart && 2'(ahead_count) + 2'(pop_pending) < 2'd2;
  assign arrive = pop_pending && !restart;
  assign stage_module = running && role && !req_valid && ahead_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst || run_start || restart) begin
      pop_pending <= 1'b0;
      ahead_count <= '0;
    end else begin
      pop_pending <= pop;
      case ({arrive, stage_module})
        2'b10: begin
          ahead_entry[ahead_count[0]] <= queue_entry;
          ahead_count <= ahead_count + 2'd1;
        end
        2'b01: begin
          ahead_entry[0] <= ahead_entry[1];
          ahead_count <= ahead_count - 2'd1;
        end
        2'b11: begin
          if (ahead_count == 2'd1) begin
            ahead_entry[0] <= queue_entry;
          end else begin
            ahead_entry[0] <= ahead_entry[1];
            ahead_entry[1] <= queue_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Staged request
  always_ff @(posedge clk) begin
    if (rst || run_start || (restart && role)) begin
      req_valid <= 1'b0;
    end else if (take) begin
      req_valid <= 1'b0;
    end else if (stage_host || stage_module) begin
      req_valid <= 1'b1;
    end
    if (stage_host) begin
      staged_high <= 16'(1) << free_tag[7:4];
      staged_low <= 16'(1) << free_tag[3:0];
      req_type <= cur_write[issue_pick] ? TYPE_WR_REQ : TYPE_RD_REQ;
      req_tag <= free_tag;
      req_gen <= tag_gen[free_tag] + 4'd1;
      req_thread <= 4'(issue_pick);
      req_line <= cur_line[issue_pick];
      req_seed <= next_seed;
    end else if (stage_module) begin
      req_type <= ahead_entry[0][35] ? TYPE_WR_CPL : TYPE_RD_CPL;
      req_tag <= ahead_entry[0][47:40];
      req_gen <= ahead_entry[0][39:36];
      req_thread <= ahead_entry[0][34:31];
      req_line <= '0;
      req_seed <= ahead_entry[0][30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= running && !role && &finished && !req_valid && tags_idle;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because flops start at random in simulation
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      a_take_staged: assert (!take || req_valid);
      a_free_tag: assert (!stage_host || !tag_open[free_tag]);
    end
  end
`endif

endmodule
