// Replay controller. The ring keeps every sequenced frame, without its acknowledgement fields and
// CRC, at the slot given by the low eight bits of its sequence number, spread over four macros.
// Received acknowledgements are checked against the window in one cycle and applied in the next;
// a NAK or a timer expiry moves the send pointer back and the transmitter replays from there.
module lex_replay (
  input  logic clk,
  input  logic rst,
  input  logic restart,
  input  logic [15:0] replay_timeout,

  // Acknowledgements from the receiver
  input  logic ack_valid,
  input  logic ack_nak,
  input  logic [11:0] ack_number,

  // Slot decisions of the transmitter
  input  logic send_new,
  input  logic send_replay,
  output logic [11:0] next_seq,
  output logic replay_pending,
  output logic window_full,

  // Ring access: writes in the second cycle after a new frame's slot decision, replay reads in
  // the first, so the two never meet
  input  logic ring_write,
  input  logic [7:0] write_slot,
  input  logic [383:0] write_frame,
  output logic [383:0] read_frame,

  output logic timeout
);

  logic [11:0] oldest;
  logic [11:0] send_ptr;

  assign replay_pending = send_ptr != next_seq;

  // Window check of a received number, against the pointers of this cycle. The send pointer may
  // step or rewind before the result is applied; a stale compare can then only cause frames that
  // are already acknowledged to be sent again, which the partner drops as duplicates.
  logic [11:0] offset;
  logic [11:0] span;
  logic [11:0] send_offset;
  logic check_valid;
  logic check_nak;
  logic [11:0] check_number;
  logic [11:0] check_after;
  logic check_window;
  logic check_behind;
  logic check_same;
  logic check_next;

  assign offset = ack_number - oldest + 12'd1;
  assign span = next_seq - oldest;
  assign send_offset = send_ptr - oldest;

  always_ff @(posedge clk) begin
    check_nak <= ack_nak;
    check_number <= ack_number;
    check_after <= ack_number + 12'd1;
    check_window <= offset <= span;
    check_behind <= send_offset < offset;
    check_same <= offset == 12'd0;
    check_next <= offset == 12'd1;
    if (rst || restart) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= ack_valid;
    end
  end

  // Apply it
  logic ack_ok;
  logic nak_ok;
  logic moved;

  assign ack_ok = check_valid && !check_nak && check_window;
  assign nak_ok = check_valid && check_nak && check_window && !check_same;
  assign moved = nak_ok ? !check_next : ack_ok && !check_same;

  // Replay timer
  logic [15:0] timer;
  logic [15:0] timer_last;
  logic unacknowledged;
  logic expire;

  assign unacknowledged = next_seq != oldest;
  assign expire = unacknowledged && !moved && !nak_ok && timer == timer_last;

  always_ff @(posedge clk) begin
    timer_last <= replay_timeout == 16'd0 ? 16'd0 : replay_timeout - 16'd1;
    if (rst || restart || !unacknowledged || moved || nak_ok || expire) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_seq <= '0;
      oldest <= '0;
      send_ptr <= '0;
      window_full <= 1'b0;
      timeout <= 1'b0;
    end else begin
      if (send_new) begin
        next_seq <= next_seq + 12'd1;
      end
      if (nak_ok) begin
        oldest <= check_number;
      end else if (ack_ok) begin
        oldest <= check_after;
      end
      if (nak_ok) begin
        send_ptr <= check_number;
      end else if (expire) begin
        send_ptr <= oldest;
      end else if (ack_ok && check_behind) begin
        send_ptr <= check_after;
      end else if (send_new || send_replay) begin
        send_ptr <= send_ptr + 12'd1;
      end
      window_full <= next_seq - oldest == 12'd255;
      timeout <= expire;
    end
  end

  // Ring
  logic read_pending;
  logic [7:0] read_slot;
  logic ring_enable;
  logic [7:0] ring_slot;
  logic [511:0] ring_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] ring_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    read_slot <= send_ptr[7:0];
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= send_replay;
    end
  end

  assign ring_enable = ring_write || read_pending;
  assign ring_slot = ring_write ? write_slot : read_slot;

  // The stored frame is 384 bits (header with zero acknowledgement fields, and the payload), so
  // each macro takes 96 of them and the top 32 bits of every word stay zero
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign ring_in[128*q +: 128] = {32'h0, write_frame[96*q +: 96]};
    assign read_frame[96*q +: 96] = ring_out[128*q +: 96];
  end

  lex_sram_256x128 u_ring0 (
    .clk(clk),
    .ce(ring_enable),
    .we(ring_write),
    .addr(ring_slot),
    .wdata(ring_in[127:0]),
    .rdata(ring_out[127:0])
  );

  lex_sram_256x128 u_ring1 (
    .clk(clk),
    .ce(ring_enable),
    .we(ring_write),
    .addr(ring_slot),
    .wdata(ring_in[255:128]),
    .rdata(ring_out[255:128])
  );

  lex_sram_256x128 u_ring2 (
    .clk(clk),
    .ce(ring_enable),
    .we(ring_write),
    .addr(ring_slot),
    .wdata(ring_in[383:256]),
    .rdata(ring_out[383:256])
  );

  lex_sram_256x128 u_ring3 (
    .clk(clk),
    .ce(ring_enable),
    .we(ring_write),
    .addr(ring_slot),
    .wdata(ring_in[511:384]),
    .rdata(ring_out[511:384])
  );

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
      a_ring_port: assert (!(ring_write && read_pending));
      a_window: assert (!send_new || !window_full);
    end
  end
`endif

endmodule
