// Frame, CRC, PRBS, lane map, script and record helpers of the testbench
package lex_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [511:0] frame_t;
  typedef logic [255:0] beat_t;

  // Frame types
  localparam logic [2:0] F_IDLE = 3'd0;
  localparam logic [2:0] F_READ_REQ = 3'd1;
  localparam logic [2:0] F_WRITE_REQ = 3'd2;
  localparam logic [2:0] F_READ_CPL = 3'd3;
  localparam logic [2:0] F_WRITE_CPL = 3'd4;
  localparam logic [2:0] F_START = 3'd5;

  // Error record codes
  localparam logic [3:0] REC_DATA = 4'd1;
  localparam logic [3:0] REC_TAG = 4'd2;
  localparam logic [3:0] REC_ORDER = 4'd3;
  localparam logic [3:0] REC_WDATA = 4'd4;

  localparam logic [30:0] SEED_STEP = 31'h4A8BE922;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // Header, beat 0 bits 127:0
  typedef struct packed {
    logic reserved_top;
    logic [30:0] seed;
    logic [47:0] addr;
    logic [3:0] thread;
    logic [3:0] gen;
    logic [7:0] tag;
    logic [11:0] ack;
    logic [11:0] seq;
    logic [2:0] reserved_low;
    logic seen;
    logic nak;
    logic [2:0] ftype;
  } header_t;

  // Error reporting, shared by every bench module
  int unsigned error_count = 0;

  function automatic void fail(string where, string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH ERROR %0.3f ns %s: %s", $realtime, where, message);
    end
  endfunction

  function automatic void note(string where, string message);
    $display("bench %0.3f ns %s: %s", $realtime, where, message);
  endfunction

  // CRC-32 over frame bits 0 to 479, first bit first
  function automatic logic [31:0] frame_crc(frame_t frame);
    logic [31:0] crc = '1;
    for (int i = 0; i < 480; i++) begin
      logic feedback = crc[31] ^ frame[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic frame_t seal(frame_t frame);
    frame_t sealed = frame;
    sealed[511:480] = frame_crc(frame);
    return sealed;
  endfunction

  function automatic bit crc_good(frame_t frame);
    return frame[511:480] == frame_crc(frame);
  endfunction

  // PRBS-31, x^31 + x^28 + 1, the Fibonacci generator of Pseudo-random Binary Sequence (PRBS)
  // Generator, section Design, with s[30] as the output
  function automatic beat_t prbs(logic [30:0] seed);
    logic [30:0] state = seed;
    beat_t bits;
    for (int i = 0; i < 256; i++) begin
      bits[i] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
    return bits;
  endfunction

  function automatic logic [31:0] or_fold(beat_t difference);
    logic [31:0] folded = '0;
    for (int w = 0; w < 8; w++) begin
      folded |= difference[32*w +: 32];
    end
    return folded;
  endfunction

  function automatic logic [30:0] next_seed(logic [30:0] seed);
    return seed + SEED_STEP;
  endfunction

  // Lane order: byte k of a beat on lane k mod 8
  function automatic beat_t to_phy(beat_t beat);
    beat_t phy;
    for (int lane = 0; lane < 8; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        phy[32*lane + 8*slot +: 8] = beat[8*(8*slot + lane) +: 8];
      end
    end
    return phy;
  endfunction

  function automatic beat_t from_phy(beat_t phy);
    beat_t beat;
    for (int lane = 0; lane < 8; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        beat[8*(8*slot + lane) +: 8] = phy[32*lane + 8*slot +: 8];
      end
    end
    return beat;
  endfunction

  // Frame fields
  function automatic header_t header_of(frame_t frame);
    return header_t'(frame[127:0]);
  endfunction

  function automatic beat_t payload_of(frame_t frame);
    return frame[383:128];
  endfunction

  function automatic bit is_sequenced(logic [2:0] ftype);
    return ftype inside {F_READ_REQ, F_WRITE_REQ, F_READ_CPL, F_WRITE_CPL};
  endfunction

  function automatic bit is_request(logic [2:0] ftype);
    return ftype inside {F_READ_REQ, F_WRITE_REQ};
  endfunction

  function automatic bit is_completion(logic [2:0] ftype);
    return ftype inside {F_READ_CPL, F_WRITE_CPL};
  endfunction

  function automatic header_t blank_header(logic [2:0] ftype);
    header_t header = '0;
    header.ftype = ftype;
    return header;
  endfunction

  // Unsealed frame body: header and payload, reserved and CRC bits 0
  function automatic frame_t frame_body(header_t header, beat_t payload);
    frame_t frame = '0;
    frame[127:0] = header;
    frame[383:128] = payload;
    return frame;
  endfunction

  function automatic beat_t natural_payload(header_t header);
    if (header.ftype == F_WRITE_REQ || header.ftype == F_READ_CPL) begin
      return prbs(header.seed);
    end
    return '0;
  endfunction

  function automatic frame_t make_frame(header_t header);
    return seal(frame_body(header, natural_payload(header)));
  endfunction

  // Replace the acknowledgement of a stored frame and reseal it
  function automatic frame_t stamp(frame_t body, bit nak, logic [11:0] ack);
    frame_t frame = body;
    frame[3] = nak;
    frame[31:20] = ack;
    return seal(frame);
  endfunction

  // Sequence numbers modulo 4096
  function automatic logic [11:0] seq_diff(logic [11:0] a, logic [11:0] b);
    return a - b;
  endfunction

  // Script words
  localparam logic [1:0] OP_END = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_LOOP = 2'd3;

  function automatic logic [63:0] script_word(logic [1:0] op, int count, int stride, logic [39:0] line);
    return {op, count[15:0], stride[5:0], line};
  endfunction

  function automatic logic [63:0] loop_word(int passes, int target);
    return {OP_LOOP, passes[15:0], 6'd0, 32'd0, target[7:0]};
  endfunction

  // Error records
  function automatic logic [63:0] error_record(logic [3:0] code, logic [3:0] thread, logic [7:0] tag,
                                               logic [3:0] gen, logic [11:0] seq, logic [31:0] detail);
    return {code, thread, tag, gen, seq, detail};
  endfunction

  function automatic string header_text(header_t header);
    return $sformatf("type %0d seq %0d ack %0d nak %0d tag %0d gen %0d thread %0d seed %h",
                     header.ftype, header.seq, header.ack, header.nak, header.tag, header.gen,
                     header.thread, header.seed);
  endfunction

endpackage
