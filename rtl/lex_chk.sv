// Response checker. In host role a completion looks up its tag in the scoreboard while the CRC
// is still being checked, regenerates the PRBS payload from the stored seed and compares it, and
// in the cycle after the accept every tag entry compares its own generation with the broadcast
// one and closes itself. In module role the same scoreboard macros hold the completion queue and
// write payloads are checked against the seed in their header. Error records leave in frame order.
module lex_chk
  import lex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic role,
  input  logic run_start,
  input  logic restart,

  // Tag allocation
  input  logic alloc,
  input  logic [7:0] alloc_tag,
  input  logic [3:0] alloc_gen,
  input  logic alloc_write,
  input  logic [3:0] alloc_thread,
  input  logic [30:0] alloc_seed,
  output logic [255:0] tag_open,
  output logic [255:0][3:0] tag_gen,
  output logic tags_idle,

  // Completion queue
  input  logic pop,
  output logic queue_ready,
  output logic queue_full,
  output logic [47:0] queue_entry,

  // Receive side
  input  logic head_valid,
  input  logic [2:0] head_type,
  input  logic [7:0] head_tag,
  input  logic [30:0] early_seed,
  input  logic frame_valid,
  input  logic [2:0] frame_type,
  input  logic [11:0] frame_seq,
  input  logic [7:0] frame_tag,
  input  logic [3:0] frame_gen,
  input  logic [3:0] frame_thread,
  input  logic [30:0] frame_seed,
  input  logic [255:0] payload,
  input  logic good,
  input  logic accepted,
  input  logic sequenced,
  input  logic ahead,
  input  logic refused_nak,
  input  logic [11:0] expected,

  // Results
  output logic log_valid,
  output logic [63:0] log_record,
  output logic completed,
  output logic [8:0] tags_lost
);

  // Scoreboard and queue entry: tag, gen, write, thread, seed
  localparam int ENTRY_BITS = 48;

  logic read_enable;
  logic [7:0] read_index;
  logic read_bank;
  logic write_enable;
  logic [7:0] write_index;
  logic [ENTRY_BITS-1:0] write_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] entry;

  logic store_pending;
  logic [7:0] store_index;
  logic [ENTRY_BITS-1:0] store_entry;

  logic push;
  logic [7:0] queue_head;
  logic [7:0] queue_tail;

  logic [2:0] check_type;
  logic [11:0] check_seq;
  logic [7:0] check_tag;
  logic [3:0] check_gen;
  logic [3:0] check_thread;
  logic [30:0] check_seed;
  logic check_request;

  // Host role issues a lookup for every completion header in the pin register
  assign read_enable = role ? pop : head_valid && head_type inside {TYPE_RD_CPL, TYPE_WR_CPL};
  assign read_index = role ? queue_head : head_tag;

  // New tags are written one cycle after the transmitter takes the request
  always_ff @(posedge clk) begin
    store_index <= alloc_tag;
    store_entry <= {alloc_tag, alloc_gen, alloc_write, alloc_thread, alloc_seed};
    read_bank <= read_index[7];
    if (rst) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= alloc;
    end
  end

  assign write_enable = role ? push : store_pending;
  assign write_index = role ? queue_tail : store_index;
  assign write_entry = role ? {check_tag, check_gen, check_type == TYPE_WR_REQ, check_thread, check_seed}
                            : store_entry;

  lex_sram_rf128x64 u_sb0 (
    .clk(clk),
    .re(read_enable && !read_index[7]),
    .raddr(read_index[6:0]),
    .rdata(read_data_low),
    .we(write_enable && !write_index[7]),
    .waddr(write_index[6:0]),
    .wdata({16'h0, write_entry})
  );

  lex_sram_rf128x64 u_sb1 (
    .clk(clk),
    .re(read_enable && read_index[7]),
    .raddr(read_index[6:0]),
    .rdata(read_data_high),
    .we(write_enable && write_index[7]),
    .waddr(write_index[6:0]),
    .wdata({16'h0, write_entry})
  );

  assign entry = read_bank ? read_data_high[ENTRY_BITS-1:0] : read_data_low[ENTRY_BITS-1:0];
  assign queue_entry = entry;

  // Seed of the expected payload
  logic [30:0] lookup_seed;
  logic [3:0] lookup_thread;
  logic lookup_write;

  always_ff @(posedge clk) begin
    lookup_seed <= role ? early_seed : entry[30:0];
    lookup_thread <= entry[34:31];
    lookup_write <= entry[35];
  end

  // PRBS matrix from the registered seed
  logic [255:0] prbs_payload;
  logic [255:0] reference;
  logic [3:0] reference_thread;
  logic reference_write;

  lex_prbs u_prbs (
    .seed(lookup_seed),
    .payload(prbs_payload)
  );

  always_ff @(posedge clk) begin
    reference <= prbs_payload;
    reference_thread <= lookup_thread;
    reference_write <= lookup_write;
  end

  // Payload compare, folded to the 32-bit record word
  logic [255:0] difference;
  logic [31:0] fold;
  logic [31:0] check_fold;
  logic [3:0] check_stored_thread;
  logic check_stored_write;

  assign difference = reference ^ payload;

  always_comb begin
    fold = '0;
    for (int w = 0; w < 8; w++) begin
      fold = fold | difference[32*w +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      check_fold <= fold;
      check_type <= frame_type;
      check_seq <= frame_seq;
      check_tag <= frame_tag;
      check_gen <= frame_gen;
      check_thread <= frame_thread;
      check_seed <= frame_seed;
      check_stored_thread <= reference_thread;
      check_stored_write <= reference_write;
    end
  end

  assign check_request = check_type inside {TYPE_RD_REQ, TYPE_WR_REQ};

  // Tag stage: every entry compares its own generation and closes itself on the accept
  logic check_completion;
  logic close_try;
  logic [255:0] clear;
  logic closing;

  assign check_completion = check_type inside {TYPE_RD_CPL, TYPE_WR_CPL};
  assign close_try = accepted && !role && check_completion
                  && ((check_type == TYPE_WR_CPL) == check_stored_write);

  for (genvar i = 0; i < 256; i++) begin : g_tag
    logic allocate;

    assign allocate = alloc && alloc_tag == 8'(i);
    assign clear[i] = close_try && check_tag == 8'(i) && tag_open[i] && tag_gen[i] == check_gen;

    always_ff @(posedge clk) begin
      if (rst || run_start || restart) begin
        tag_open[i] <= 1'b0;
      end else if (allocate) begin
        tag_open[i] <= 1'b1;
      end else if (clear[i]) begin
        tag_open[i] <= 1'b0;
      end
      if (rst) begin
        tag_gen[i] <= 4'd0;
      end else if (allocate) begin
        tag_gen[i] <= alloc_gen;
      end
    end
  end

  assign closing = |clear;

  // Open tag count, for the lost-tag counter and the done status. It takes the close from the
  // verdict register, one cycle late, to keep the adder out of the tag stage.
  logic [8:0] open_count;
  logic [8:0] open_next;
  logic close_seen;

  assign open_next = open_count + 9'(alloc) - 9'(close_seen);

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      open_count <= '0;
      tags_idle <= 1'b1;
      tags_lost <= '0;
    end else if (restart) begin
      open_count <= '0;
      tags_idle <= 1'b1;
      tags_lost <= open_next;
    end else begin
      open_count <= open_next;
      tags_idle <= open_next == 9'd0;
      tags_lost <= '0;
    end
  end

  // Completion queue pointers
  logic [8:0] queue_count;
  logic [8:0] queue_next;

  assign push = role && accepted && check_request;
  assign queue_next = queue_count + 9'(push) - 9'(pop);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_ready <= 1'b0;
      queue_full <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 8'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 8'd1;
      end
      queue_count <= queue_next;
      queue_ready <= queue_next != 9'd0;
      queue_full <= queue_next == 9'd256;
    end
  end

  // Replay order after each NAK we send
  logic [11:0] highest;
  logic [11:0] limit;
  logic waiting;
  logic armed;
  logic [11:0] advance;
  logic past;
  logic violation;

  assign advance = check_seq - highest;
  assign past = 12'(limit - expected) >= 12'd2048;
  assign violation = !role && armed && ahead && !past;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      highest <= 12'hFFF;
      limit <= 12'd0;
      waiting <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (good && sequenced && !advance[11] && advance != 12'd0) begin
        highest <= check_seq;
      end
      if (refused_nak) begin
        waiting <= 1'b1;
        armed <= 1'b0;
      end else if (accepted && waiting) begin
        waiting <= 1'b0;
        armed <= 1'b1;
        limit <= highest;
      end else if (past) begin
        armed <= 1'b0;
      end
    end
  end

  // Verdict
  logic accept_seen;
  logic order_seen;
  logic data_bad;
  logic tag_error;
  logic data_error;
  logic wdata_error;
  logic [3:0] code;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seen <= 1'b0;
      close_seen <= 1'b0;
      order_seen <= 1'b0;
    end else begin
      accept_seen <= accepted;
      close_seen <= closing;
      order_seen <= violation;
    end
  end

  assign data_bad = check_fold != 32'd0;
  assign tag_error = accept_seen && (role ? check_completion : (check_completion ? !close_seen : check_request));
  assign data_error = accept_seen && !role && close_seen && check_type == TYPE_RD_CPL && data_bad;
  assign wdata_error = accept_seen && role && check_type == TYPE_WR_REQ && data_bad;

  always_comb begin
    code = ERR_ORDER;
    if (tag_error) begin
      code = ERR_TAG;
    end else if (data_error) begin
      code = ERR_DATA;
    end else if (wdata_error) begin
      code = ERR_WDATA;
    end
  end

  logic record;

  assign record = tag_error || data_error || wdata_error || order_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_record <= '0;
      completed <= 1'b0;
    end else begin
      if (record) begin
        log_record <= {code, data_error ? check_stored_thread : check_thread, check_tag, check_gen, check_seq,
                       (data_error || wdata_error) ? check_fold : 32'd0};
      end
      log_valid <= record;
      completed <= accept_seen && !role && close_seen;
    end
  end

`ifndef SYNTHESIS
  // The tag verdict is registered six cycles after beat 0 was at the pins
  logic [4:0] head_history;

  // Checks start once the reset has acted, because flops start at random in simulation
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      head_history <= '0;
    end else begin
      head_history <= {head_history[3:0], head_valid};
      if (reset_seen) begin
        a_verdict_timing: assert (!accept_seen || head_history[4]);
        a_alloc_closed: assert (!alloc || !tag_open[alloc_tag]);
        a_queue_room: assert (!push || queue_count != 9'd256);
      end
    end
  end
`endif

endmodule
