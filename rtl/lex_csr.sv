// APB3 registers on pclk. Every transfer is decoded in the cycle it is first seen and
// answered from registers in the next one, so prdata, pready and pslverr leave flops, and a
// register write takes effect on the edge that completes it.
// SRAM window and LOG_PTR reads go to lex_aomem by a four-phase handshake with a 64-cycle
// timeout. A handshake that timed out keeps its request until the late answer comes and is
// thrown away, and window accesses end in pslverr until the handshake is idle again.
module lex_csr
  import lex_pkg::*;
(
  input  logic pclk,
  input  logic apb_arst_n,
  input  logic apb_srst,

  // A transfer is tracked from psel and our own pready, and the byte lanes of paddr are
  // ignored, so penable and paddr[1:0] are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,
  input  logic psel,
  input  logic penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,

  output logic run,
  output cfg_t cfg,
  output logic snap_req,
  input  logic snap_ack,
  input  logic [COUNTERS-1:0][31:0] counters,
  input  logic link_up,
  input  logic done,

  input  logic domain_on,
  input  logic forced_event,
  input  logic link_reset,
  input  logic link_activity,

  output logic win_req,
  output logic [1:0] win_target,
  output logic [7:0] win_word,
  output logic win_half,
  output logic win_write,
  output logic [63:0] win_wdata,
  input  logic win_ack,
  input  logic [31:0] win_rdata,

  output logic log_clear_req,
  input  logic log_clear_ack,
  input  logic log_event,
  output logic log_event_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4C45_5801;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;

  // Word index of the register space (paddr[8:2])
  localparam logic [6:0] WORD_ID = 7'h00;
  localparam logic [6:0] WORD_CTRL = 7'h01;
  localparam logic [6:0] WORD_STATUS = 7'h02;
  localparam logic [6:0] WORD_IRQ_STATUS = 7'h03;
  localparam logic [6:0] WORD_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] WORD_THREAD_EN = 7'h05;
  localparam logic [6:0] WORD_SEED = 7'h06;
  localparam logic [6:0] WORD_REPLAY_TIMEOUT = 7'h07;
  localparam logic [6:0] WORD_FAULT_PERIOD = 7'h08;
  localparam logic [6:0] WORD_FAULT_CTRL = 7'h09;
  localparam logic [6:0] WORD_CNT_SNAP = 7'h0A;
  localparam logic [6:0] WORD_LOG_PTR = 7'h0B;
  localparam logic [6:0] WORD_FAULT = 7'h10;
  localparam logic [6:0] WORD_FORCE_NAK = 7'h18;
  localparam logic [6:0] WORD_THREAD_START = 7'h20;
  localparam logic [6:0] WORD_COUNT = 7'h40;

  localparam logic [1:0] TARGET_LOG = 2'd2;
  localparam logic [1:0] TARGET_LOG_PTR = 2'd3;

  localparam int IRQ_ERROR = 0;
  localparam int IRQ_DONE = 1;
  localparam int IRQ_FORCED = 2;
  localparam int IRQ_SNAP_ERROR = 3;

  typedef enum logic {
    A_IDLE,
    A_LINK
  } apb_state_t;

  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_ABANDONED,
    S_RETURN
  } snap_state_t;

  // Registers
  logic ctrl_role;
  logic ctrl_bank;
  logic [THREADS-1:0] thread_en;
  logic [30:0] seed;
  logic [15:0] replay_timeout;
  logic [15:0] fault_period;
  logic [8:0] fault_bit;
  logic fault_drop;
  fault_entry_t [FAULT_ENTRIES-1:0] fault;
  force_entry_t [FORCE_ENTRIES-1:0] force_nak;
  logic [MAX_THREADS-1:0][7:0] thread_start;
  logic [COUNTERS-1:0][31:0] count;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [31:0] low_half;

  // Synchronized status
  logic link_up_sync;
  logic done_sync;
  logic done_previous;
  logic link_reset_sync;
  logic activity_sync;
  logic activity_previous;
  logic [4:0] activity_timer;
  logic snap_ack_sync;
  logic win_ack_sync;
  logic clear_ack_sync;
  logic log_event_sync;

  // APB
  apb_state_t apb_state;
  logic respond;
  logic start;
  logic [6:0] word;
  logic in_registers;
  logic in_bank;
  logic in_log;
  logic is_log_ptr_read;
  logic window_access;
  logic window_refused;
  logic window_low_write;
  logic cfg_word;
  logic cfg_refused;
  logic register_write;
  logic [31:0] read_value;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  // Window handshake
  logic launched;
  logic abandoned;
  logic cut_by_reset;
  logic [5:0] link_timer;
  logic link_timeout;

  // Snapshot handshake
  snap_state_t snap_state;
  logic snap_pending;
  logic [5:0] snap_timer;
  logic snap_busy;
  logic snap_write;
  logic snap_copy;
  logic snap_timeout;

  logic clear_write;
  logic clear_idle;
  logic clear_pending;

  // Synchronizers
  lex_sync u_link_up_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(link_up),
    .q(link_up_sync)
  );

  lex_sync u_done_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(done),
    .q(done_sync)
  );

  lex_sync u_link_reset_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(link_reset),
    .q(link_reset_sync)
  );

  lex_sync u_activity_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(link_activity),
    .q(activity_sync)
  );

  lex_sync u_snap_ack_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  lex_sync u_win_ack_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(win_ack),
    .q(win_ack_sync)
  );

  lex_sync u_clear_ack_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(log_clear_ack),
    .q(clear_ack_sync)
  );

  lex_sync u_log_event_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(log_event),
    .q(log_event_sync)
  );

  // Address decode
  assign word = paddr[8:2];
  assign in_registers = (paddr[15:9] == 7'd0);
  assign in_bank = (paddr[15:12] == 4'h1);
  assign in_log = (paddr[15:11] == 5'b00100);
  assign is_log_ptr_read = in_registers && (word == WORD_LOG_PTR) && !pwrite;
  assign window_access = in_bank || in_log || is_log_ptr_read;

  assign window_refused = link_reset_sync || abandoned || (in_log && pwrite)
                          || (in_bank && pwrite && run && (paddr[11] == ctrl_bank));
  assign window_low_write = in_bank && pwrite && !paddr[2];

  // Configuration words: the fault and forced-NAK tables share one block of 16
  always_comb begin
    cfg_word = 1'b0;
    if (in_registers) begin
      case (word)
        WORD_THREAD_EN,
        WORD_SEED,
        WORD_REPLAY_TIMEOUT,
        WORD_FAULT_PERIOD,
        WORD_FAULT_CTRL: cfg_word = 1'b1;
        default: begin
          cfg_word = (word[6:4] == WORD_FAULT[6:4])
                     || ((word[6:4] == WORD_THREAD_START[6:4]) && (word[3:0] < 4'(MAX_THREADS)));
        end
      endcase
    end
  end

  // CTRL is refused during a run only if it would change a configuration field
  assign cfg_refused = run && pwrite && (cfg_word || (in_registers && (word == WORD_CTRL)
                       && ((pwdata[1] != ctrl_role) || (pwdata[2] != ctrl_bank))));

  // apb_arst_n falls with presetn, two edges before apb_srst reaches the logic. Gating the
  // start of a transfer, its write and every request into clk_link with it keeps a transfer
  // that presetn cuts from taking any effect in between.
  assign start = psel && !respond && (apb_state == A_IDLE) && apb_arst_n;
  assign register_write = pready && psel && pwrite && in_registers && !pslverr;
  assign snap_write = register_write && (word == WORD_CNT_SNAP);

  // Read mux
  always_comb begin
    read_value = '0;
    if (in_registers) begin
      case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value = {29'd0, ctrl_bank, ctrl_role, run};
        WORD_STATUS: begin
          read_value = {26'd0, snap_busy, (link_reset_sync || cut_by_reset), (activity_timer != 5'd0),
                        domain_on, done_sync, link_up_sync};
        end
        WORD_IRQ_STATUS: read_value = {28'd0, irq_status};
        WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
        WORD_THREAD_EN: read_value = 32'(thread_en);
        WORD_SEED: read_value = {1'b0, seed};
        WORD_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
        WORD_FAULT_PERIOD: read_value = {16'd0, fault_period};
        WORD_FAULT_CTRL: read_value = {15'd0, fault_drop, 7'd0, fault_bit};
        default: begin
          if (word[6:3] == WORD_FAULT[6:3]) begin
            read_value = {fault[word[2:0]].valid, fault[word[2:0]].drop, 1'b0,
                          fault[word[2:0]].bit_index, fault[word[2:0]].frame};
          end else if (word[6:3] == WORD_FORCE_NAK[6:3]) begin
            read_value = {force_nak[word[2:0]].valid, 11'd0, force_nak[word[2:0]].frame};
          end else if ((word[6:4] == WORD_THREAD_START[6:4]) && (word[3:0] < 4'(MAX_THREADS))) begin
            read_value = {24'd0, thread_start[word[3:0]]};
          end else if ((word[6:4] == WORD_COUNT[6:4]) && (word[3:0] < 4'(COUNTERS))) begin
            read_value = count[word[3:0]];
          end
        end
      endcase
    end
  end

  // Transfer control
  assign link_timeout = (link_timer == 6'd63);

  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      apb_state <= A_IDLE;
      respond <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      launched <= 1'b0;
      link_timer <= '0;
    end else begin
      respond <= 1'b0;
      pslverr <= 1'b0;
      case (apb_state)
        A_IDLE: begin
          if (start) begin
            if (window_access && window_refused) begin
              respond <= 1'b1;
              pslverr <= 1'b1;
            end else if (window_access && !window_low_write) begin
              apb_state <= A_LINK;
              launched <= 1'b0;
              link_timer <= '0;
            end else begin
              respond <= 1'b1;
              pslverr <= cfg_refused;
              prdata <= read_value;
            end
          end
        end
        A_LINK: begin
          link_timer <= link_timer + 6'd1;
          if (link_reset_sync) begin
            respond <= 1'b1;
            pslverr <= 1'b1;
            apb_state <= A_IDLE;
          end else if (launched && win_ack_sync) begin
            respond <= 1'b1;
            prdata <= pwrite ? 32'd0 : win_rdata;
            apb_state <= A_IDLE;
          end else if (link_timeout) begin
            respond <= 1'b1;
            pslverr <= 1'b1;
            apb_state <= A_IDLE;
          end else if (!launched && !win_req && !win_ack_sync && apb_arst_n) begin
            launched <= 1'b1;
          end
        end
        default: begin
          apb_state <= A_IDLE;
        end
      endcase
    end
  end

  // pready is low from the moment presetn is asserted
  assign pready = respond && apb_arst_n;

  // Window request and its fields. The fields change only while the request is low, and a
  // presetn leaves them alone for one more cycle, so the clk_link side never sees them move
  // under a request it still holds.
  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      win_req <= 1'b0;
      abandoned <= 1'b0;
      cut_by_reset <= 1'b0;
    end else begin
      if ((apb_state == A_LINK) && !launched && !win_req && !win_ack_sync && !link_reset_sync
          && !link_timeout && apb_arst_n) begin
        win_req <= 1'b1;
      end else if (win_req && win_ack_sync) begin
        win_req <= 1'b0;
      end

      if ((apb_state == A_LINK) && (link_reset_sync || (link_timeout && !(launched && win_ack_sync)))) begin
        abandoned <= 1'b1;
      end else if (!win_req && !win_ack_sync) begin
        abandoned <= 1'b0;
      end

      // A request held across a link reset is answered once more after it. STATUS keeps
      // showing the reset until that handshake is idle, so an access that software starts
      // when the bit falls is taken.
      if (link_reset_sync && win_req) begin
        cut_by_reset <= 1'b1;
      end else if (!win_req && !win_ack_sync) begin
        cut_by_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      if (!win_req) begin
        win_target <= '0;
        win_word <= '0;
        win_half <= 1'b0;
        win_write <= 1'b0;
        win_wdata <= '0;
      end
    end else if ((apb_state == A_LINK) && !launched && !win_req && !win_ack_sync) begin
      win_target <= is_log_ptr_read ? TARGET_LOG_PTR : (in_log ? TARGET_LOG : {1'b0, paddr[11]});
      win_word <= paddr[10:3];
      win_half <= paddr[2];
      win_write <= pwrite;
      win_wdata <= {pwdata, low_half};
    end
  end

  // Configuration and control registers
  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      run <= 1'b0;
      ctrl_role <= 1'b0;
      ctrl_bank <= 1'b0;
      thread_en <= '0;
      seed <= '0;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      fault_period <= '0;
      fault_bit <= '0;
      fault_drop <= 1'b0;
      fault <= '0;
      force_nak <= '0;
      thread_start <= '0;
      irq_enable <= '0;
      low_half <= '0;
    end else begin
      if (register_write) begin
        case (word)
          WORD_CTRL: begin
            run <= pwdata[0];
            ctrl_role <= pwdata[1];
            ctrl_bank <= pwdata[2];
          end
          WORD_IRQ_ENABLE: irq_enable <= pwdata[3:0];
          WORD_THREAD_EN: thread_en <= pwdata[THREADS-1:0];
          WORD_SEED: seed <= pwdata[30:0];
          WORD_REPLAY_TIMEOUT: replay_timeout <= pwdata[15:0];
          WORD_FAULT_PERIOD: fault_period <= pwdata[15:0];
          WORD_FAULT_CTRL: begin
            fault_bit <= pwdata[8:0];
            fault_drop <= pwdata[16];
          end
          default: begin
            if (word[6:3] == WORD_FAULT[6:3]) begin
              fault[word[2:0]] <= {pwdata[31], pwdata[30], pwdata[28:20], pwdata[19:0]};
            end else if (word[6:3] == WORD_FORCE_NAK[6:3]) begin
              force_nak[word[2:0]] <= {pwdata[31], pwdata[19:0]};
            end else if ((word[6:4] == WORD_THREAD_START[6:4]) && (word[3:0] < 4'(MAX_THREADS))) begin
              thread_start[word[3:0]] <= pwdata[7:0];
            end
          end
        endcase
      end

      if (start && window_access && window_low_write && !window_refused) begin
        low_half <= pwdata;
      end
    end
  end

  // Configuration record; a timeout of 0 is taken as 1
  always_comb begin
    cfg.role = ctrl_role;
    cfg.bank = ctrl_bank;
    cfg.thread_en = MAX_THREADS'(thread_en);
    cfg.thread_start = thread_start;
    cfg.seed = seed;
    cfg.replay_timeout = (replay_timeout == 16'd0) ? 16'd1 : replay_timeout;
    cfg.fault_period = fault_period;
    cfg.fault_bit = fault_bit;
    cfg.fault_drop = fault_drop;
    cfg.fault = fault;
    cfg.force_nak = force_nak;
  end

  // Log clear: the write raises the level handshake on the edge that completes it, so a
  // presetn right after it cannot lose it. A clear written while the last one is still in
  // the handshake waits in a pending bit.
  assign clear_write = register_write && (word == WORD_CTRL) && pwdata[8];
  assign clear_idle = !log_clear_req && !clear_ack_sync;

  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      clear_pending <= 1'b0;
      log_clear_req <= 1'b0;
    end else begin
      if (log_clear_req && clear_ack_sync) begin
        log_clear_req <= 1'b0;
      end else if ((clear_write || clear_pending) && clear_idle && apb_arst_n) begin
        log_clear_req <= 1'b1;
      end

      if (clear_write && !clear_idle) begin
        clear_pending <= 1'b1;
      end else if (clear_idle) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Counter snapshot
  assign snap_timeout = (snap_timer == 6'd63);
  assign snap_copy = (snap_state == S_WAIT) && snap_ack_sync;
  assign snap_busy = (snap_state == S_WAIT) || snap_pending;

  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      snap_state <= S_IDLE;
      snap_pending <= 1'b0;
      snap_timer <= '0;
      snap_req <= 1'b0;
    end else begin
      if (snap_write && !snap_busy) begin
        snap_timer <= '0;
      end else if (snap_busy) begin
        snap_timer <= snap_timer + 6'd1;
      end

      case (snap_state)
        S_IDLE: begin
          if (snap_write || (snap_pending && apb_arst_n)) begin
            snap_req <= 1'b1;
            snap_pending <= 1'b0;
            snap_state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (snap_ack_sync) begin
            snap_req <= 1'b0;
            snap_state <= S_RETURN;
          end else if (snap_timeout) begin
            snap_state <= S_ABANDONED;
          end
        end
        S_ABANDONED: begin
          if (snap_write) begin
            snap_state <= S_WAIT;
          end else if (snap_ack_sync) begin
            snap_req <= 1'b0;
            snap_state <= S_RETURN;
          end
        end
        S_RETURN: begin
          if (snap_pending && snap_timeout) begin
            snap_pending <= 1'b0;
          end else if (snap_write && !snap_busy) begin
            snap_pending <= 1'b1;
          end
          if (!snap_ack_sync) begin
            snap_state <= S_IDLE;
          end
        end
        default: begin
          snap_state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      count <= '0;
    end else if (snap_copy) begin
      count <= counters;
    end
  end

  // Status and interrupt
  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      done_previous <= 1'b0;
      activity_previous <= 1'b0;
      activity_timer <= '0;
      log_event_ack <= 1'b0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      done_previous <= done_sync;
      activity_previous <= activity_sync;
      if (activity_sync != activity_previous) begin
        activity_timer <= 5'd16;
      end else if (activity_timer != 5'd0) begin
        activity_timer <= activity_timer - 5'd1;
      end
      log_event_ack <= log_event_sync;
      irq_status <= irq_set | (irq_status & ~irq_clear);
      irq <= |(irq_status & irq_enable);
    end
  end

  assign irq_set[IRQ_ERROR] = log_event_sync && !log_event_ack;
  assign irq_set[IRQ_DONE] = done_sync && !done_previous;
  assign irq_set[IRQ_FORCED] = forced_event;
  assign irq_set[IRQ_SNAP_ERROR] = snap_timeout && (((snap_state == S_WAIT) && !snap_ack_sync)
                                   || ((snap_state == S_RETURN) && snap_pending));
  assign irq_clear = (register_write && (word == WORD_IRQ_STATUS)) ? pwdata[3:0] : 4'd0;

endmodule
