// Always-on memory port: the two script banks and the error log on clk_link. The engine's
// script fetch has the port first and gets its data three cycles after the request; an APB
// window request, crossing from pclk by a four-phase handshake, takes a cycle with no fetch
// and no log write. Engine records wait three cycles in always-on registers and are written
// only if the synchronized forced clamp stayed low, so a record cut by a sudden closure is
// dropped whole.
module lex_aomem (
  input  logic clk_link,
  input  logic link_arst_n,
  input  logic link_srst,

  input  logic scr_req,
  input  logic [7:0] scr_addr,
  output logic [63:0] scr_rdata,
  output logic scr_rvalid,
  input  logic log_valid,
  input  logic [63:0] log_record,
  input  logic eng_allow,
  input  logic bank,
  input  logic forced_link,

  input  logic win_req,
  input  logic [1:0] win_target,
  input  logic [7:0] win_word,
  input  logic win_half,
  input  logic win_write,
  input  logic [63:0] win_wdata,
  output logic win_ack,
  output logic [31:0] win_rdata,

  input  logic log_clear_req,
  output logic log_clear_ack,
  output logic log_event,
  input  logic log_event_ack
);

  localparam logic [1:0] TARGET_SCRIPT0 = 2'd0;
  localparam logic [1:0] TARGET_SCRIPT1 = 2'd1;
  localparam logic [1:0] TARGET_LOG = 2'd2;
  localparam logic [1:0] TARGET_LOG_PTR = 2'd3;

  typedef enum logic [1:0] {
    W_IDLE,
    W_READ,
    W_ACK
  } window_state_t;

  logic fetch_valid;
  logic fetch_valid_delayed;
  logic [7:0] fetch_addr;
  logic fetch_bank;
  logic fetch_bank_delayed;

  logic win_req_link;
  logic win_req_previous;
  logic win_confirmed;
  logic win_issue;
  logic win_stale;
  logic win_write_now;
  window_state_t window_state;

  logic [2:0] hold_valid;
  logic [63:0] hold_record [3];
  logic log_commit;
  logic [7:0] log_ptr;
  logic [15:0] log_count;
  logic [7:0] log_write_addr;
  logic clear_link;
  logic clear_now;
  logic event_ack_link;
  logic event_pending;
  logic event_raise;

  logic script0_ce;
  logic script0_we;
  logic [7:0] script0_addr;
  logic [63:0] script0_rdata;
  logic script1_ce;
  logic script1_we;
  logic [7:0] script1_addr;
  logic [63:0] script1_rdata;
  logic log_ce;
  logic [7:0] log_addr;
  logic [63:0] log_rdata;
  logic [63:0] target_rdata;

  // Engine fetch: request registered, SRAM read, data registered
  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      fetch_valid <= 1'b0;
      fetch_valid_delayed <= 1'b0;
      scr_rvalid <= 1'b0;
    end else begin
      fetch_valid <= scr_req && eng_allow;
      fetch_valid_delayed <= fetch_valid;
      scr_rvalid <= fetch_valid_delayed;
    end
  end

  // The bank is static during a run, and a fetch only happens in a run
  always_ff @(posedge clk_link) begin
    if (scr_req) begin
      fetch_addr <= scr_addr;
      fetch_bank <= bank;
    end
    fetch_bank_delayed <= fetch_bank;
    if (fetch_valid_delayed) begin
      scr_rdata <= fetch_bank_delayed ? script1_rdata : script0_rdata;
    end
  end

  // Window request. It counts only after two cycles high, so a stale synchronizer bit left
  // by a stopped clock can never start an access.
  lex_sync u_win_req_sync (
    .clk(clk_link),
    .rst_n(link_arst_n),
    .d(win_req),
    .q(win_req_link)
  );

  assign win_confirmed = win_req_link && win_req_previous;
  assign win_issue = (window_state == W_IDLE) && win_confirmed && !fetch_valid && !log_commit;

  // A request still high when the link reset ends is answered without a write. The pclk side
  // sees the reset only after its synchronizer, so such a request can have been raised after
  // link_rst_n fell, and its transfer has already ended with pslverr.
  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      win_stale <= 1'b1;
    end else if (!win_req_link) begin
      win_stale <= 1'b0;
    end
  end

  assign win_write_now = win_issue && win_write && !win_stale;

  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      win_req_previous <= 1'b0;
      window_state <= W_IDLE;
      win_ack <= 1'b0;
    end else begin
      win_req_previous <= win_req_link;
      case (window_state)
        W_IDLE: begin
          if (win_issue) begin
            if (win_target == TARGET_LOG_PTR) begin
              win_ack <= 1'b1;
              window_state <= W_ACK;
            end else begin
              window_state <= W_READ;
            end
          end
        end
        W_READ: begin
          win_ack <= 1'b1;
          window_state <= W_ACK;
        end
        W_ACK: begin
          if (!win_req_link) begin
            win_ack <= 1'b0;
            window_state <= W_IDLE;
          end
        end
        default: begin
          window_state <= W_IDLE;
        end
      endcase
    end
  end

  // Read data, held while the acknowledge is high; a write returns none
  always_comb begin
    case (win_target)
      TARGET_SCRIPT0: target_rdata = script0_rdata;
      TARGET_SCRIPT1: target_rdata = script1_rdata;
      default: target_rdata = log_rdata;
    endcase
  end

  // No reset, because pclk can still take the data up to two pclk cycles after a link reset
  // has cleared win_ack, while its synchronizer holds the old acknowledge
  always_ff @(posedge clk_link) begin
    if (win_issue && (win_target == TARGET_LOG_PTR)) begin
      win_rdata <= {log_count, 8'd0, log_ptr};
    end else if ((window_state == W_READ) && !win_write) begin
      win_rdata <= win_half ? target_rdata[63:32] : target_rdata[31:0];
    end
  end

  // Engine records: capture, then two more cycles until the forced clamp has passed its
  // synchronizer
  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[1:0], log_valid && eng_allow};
    end
  end

  always_ff @(posedge clk_link) begin
    if (log_valid) begin
      hold_record[0] <= log_record;
    end
    if (hold_valid[0]) begin
      hold_record[1] <= hold_record[0];
    end
    if (hold_valid[1]) begin
      hold_record[2] <= hold_record[1];
    end
  end

  assign log_commit = hold_valid[2] && !forced_link;

  // Log clear, level handshake from pclk
  lex_sync u_clear_sync (
    .clk(clk_link),
    .rst_n(link_arst_n),
    .d(log_clear_req),
    .q(clear_link)
  );

  assign clear_now = clear_link && !log_clear_ack;

  // A record committed in the clearing cycle is the first one after the clear
  assign log_write_addr = clear_now ? 8'd0 : log_ptr;

  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      log_clear_ack <= 1'b0;
      log_ptr <= '0;
      log_count <= '0;
    end else begin
      log_clear_ack <= clear_link;
      if (log_commit) begin
        log_ptr <= log_write_addr + 8'd1;
        if (clear_now) begin
          log_count <= 16'd1;
        end else if (log_count != 16'hFFFF) begin
          log_count <= log_count + 16'd1;
        end
      end else if (clear_now) begin
        log_ptr <= '0;
        log_count <= '0;
      end
    end
  end

  // Error event to pclk: a flag raised per burst of commits and lowered on its acknowledge
  lex_sync u_event_ack_sync (
    .clk(clk_link),
    .rst_n(link_arst_n),
    .d(log_event_ack),
    .q(event_ack_link)
  );

  assign event_raise = !log_event && !event_ack_link && (event_pending || log_commit);

  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      log_event <= 1'b0;
      event_pending <= 1'b0;
    end else begin
      if (event_raise) begin
        log_event <= 1'b1;
      end else if (event_ack_link) begin
        log_event <= 1'b0;
      end
      event_pending <= (event_pending || log_commit) && !event_raise;
    end
  end

  // SRAM ports
  assign script0_ce = (fetch_valid && !fetch_bank) || (win_issue && (win_target == TARGET_SCRIPT0));
  assign script0_we = win_write_now && (win_target == TARGET_SCRIPT0);
  assign script0_addr = fetch_valid ? fetch_addr : win_word;
  assign script1_ce = (fetch_valid && fetch_bank) || (win_issue && (win_target == TARGET_SCRIPT1));
  assign script1_we = win_write_now && (win_target == TARGET_SCRIPT1);
  assign script1_addr = fetch_valid ? fetch_addr : win_word;
  assign log_ce = log_commit || (win_issue && (win_target == TARGET_LOG));
  assign log_addr = log_commit ? log_write_addr : win_word;

  lex_sram_256x64 u_script0 (
    .clk(clk_link),
    .ce(script0_ce),
    .we(script0_we),
    .addr(script0_addr),
    .wdata(win_wdata),
    .rdata(script0_rdata)
  );

  lex_sram_256x64 u_script1 (
    .clk(clk_link),
    .ce(script1_ce),
    .we(script1_we),
    .addr(script1_addr),
    .wdata(win_wdata),
    .rdata(script1_rdata)
  );

  lex_sram_256x64 u_log (
    .clk(clk_link),
    .ce(log_ce),
    .we(log_commit),
    .addr(log_addr),
    .wdata(hold_record[2]),
    .rdata(log_rdata)
  );

endmodule
