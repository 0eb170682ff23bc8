// Power sequencer for VDD_SW. The pclk side follows pwr_good and iso_req, counts the
// settle time and the drain timeout, and asks the clk_link side for the domain by a level
// (want_on). The clk_link side holds the engine in reset for 32 clock edges, opens the
// ordered clamps at link idle, and on the way down stops the engine, waits for tx_idle,
// closes the clamps and asserts the reset. A low pwr_good or a drain timeout sets the
// forced clamp flop, which closes the clamps and resets the engine without any clock, and
// link_rst_n does the same for the ordered clamp.
module lex_pwr (
  input  logic pclk,
  input  logic apb_arst_n,
  input  logic apb_srst,
  input  logic pwr_good,
  input  logic iso_req,
  output logic iso_ack,
  output logic domain_on,
  output logic forced_event,

  input  logic clk_link,
  input  logic link_rst_n,
  input  logic link_arst_n,
  input  logic link_srst,
  input  logic tx_idle,
  output logic stop_req,
  output logic eng_allow,
  output logic core_clock_en,
  output logic sw_reset,
  output logic forced_link,
  output logic link_reset,
  output logic link_activity,

  input  logic test_mode,
  output logic clamp_open
);

  typedef enum logic [2:0] {
    P_DRAIN,
    P_OFF,
    P_SETTLE,
    P_POWER_UP,
    P_ON
  } pclk_state_t;

  typedef enum logic [2:0] {
    L_DOWN,
    L_RELEASED,
    L_ON,
    L_STOPPING,
    L_CLOSING,
    L_CLOSED
  } link_state_t;

  localparam logic [5:0] RESET_EDGES = 6'd32;

  logic pwr_good_sync;
  logic iso_req_sync;
  logic forced_sync;
  logic link_down_sync;
  logic closed_ordered_sync;

  pclk_state_t power_state;
  pclk_state_t power_state_next;
  logic [3:0] settle_count;
  logic [7:0] drain_count;
  logic drain_timeout;
  logic want_on;
  logic exposed;
  logic clamp_forced;

  logic want_link;
  link_state_t link_state;
  link_state_t link_state_next;
  logic [5:0] reset_count;
  logic [1:0] stop_wait;
  logic closed_ordered;
  logic sw_reset_flop;
  logic link_down;
  logic [3:0] activity_count;

  // pclk synchronizers
  lex_sync u_pwr_good_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(pwr_good),
    .q(pwr_good_sync)
  );

  lex_sync u_iso_req_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(iso_req),
    .q(iso_req_sync)
  );

  lex_sync u_forced_sync (
    .clk(pclk),
    .rst_n(apb_arst_n),
    .d(clamp_forced),
    .q(forced_sync)
  );

  // No reset on this one: the forced flop reads it while presetn is asserted, and it must
  // then show the clk_link side as it is
  lex_sync #(
    .WIDTH(2)
  ) u_link_state_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d({link_down, closed_ordered}),
    .q({link_down_sync, closed_ordered_sync})
  );

  // pclk sequence
  assign drain_timeout = (power_state == P_DRAIN) && (drain_count == 8'd255);

  always_comb begin
    power_state_next = power_state;
    case (power_state)
      P_DRAIN: begin
        if (!pwr_good_sync || link_down_sync || forced_sync || drain_timeout) begin
          power_state_next = P_OFF;
        end
      end
      P_OFF: begin
        if (pwr_good_sync && !iso_req_sync && link_down_sync) begin
          power_state_next = P_SETTLE;
        end
      end
      P_SETTLE: begin
        if (!pwr_good_sync || iso_req_sync || !link_down_sync) begin
          power_state_next = P_OFF;
        end else if (settle_count == 4'd15) begin
          power_state_next = P_POWER_UP;
        end
      end
      P_POWER_UP: begin
        if (!pwr_good_sync) begin
          power_state_next = P_OFF;
        end else if (iso_req_sync) begin
          power_state_next = P_DRAIN;
        end else if (!closed_ordered_sync) begin
          power_state_next = P_ON;
        end
      end
      P_ON: begin
        if (!pwr_good_sync) begin
          power_state_next = P_OFF;
        end else if (iso_req_sync) begin
          power_state_next = P_DRAIN;
        end
      end
      default: begin
        power_state_next = P_DRAIN;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      power_state <= P_DRAIN;
      settle_count <= '0;
      drain_count <= '0;
      want_on <= 1'b0;

      // A domain that is already down stays acknowledged through presetn
      iso_ack <= link_down_sync;
    end else begin
      power_state <= power_state_next;

      if (power_state == P_SETTLE) begin
        settle_count <= settle_count + 4'd1;
      end else begin
        settle_count <= '0;
      end

      if (power_state == P_DRAIN) begin
        drain_count <= drain_count + 8'd1;
      end else begin
        drain_count <= '0;
      end

      want_on <= (power_state_next == P_POWER_UP) || (power_state_next == P_ON);

      // The power-up leaves P_POWER_UP only once the clamps are seen open, so iso_ack
      // stays high for as long as clk_link has not opened them
      iso_ack <= (power_state_next == P_OFF) || (power_state_next == P_SETTLE)
                 || (power_state_next == P_POWER_UP);
    end
  end

  // Forced clamp flop. The asynchronous set needs no clock, so a supply loss isolates the
  // domain at once. When pwr_good rises again the flop holds 1, because its clear waits for
  // the synchronized pwr_good, so the release of the set never meets a changing input.
  // During presetn it is cleared only if the clk_link side is already down, so presetn
  // alone never opens clamps that a drain timeout closed.
  always_ff @(posedge pclk or negedge pwr_good) begin
    if (!pwr_good) begin
      clamp_forced <= 1'b1;
    end else if (apb_srst) begin
      clamp_forced <= clamp_forced && !link_down_sync;
    end else if (drain_timeout) begin
      clamp_forced <= 1'b1;
    end else if ((power_state == P_OFF) && pwr_good_sync && link_down_sync) begin
      clamp_forced <= 1'b0;
    end
  end

  // Forced closure event. The domain counts as exposed from the power-up request until it
  // is seen down; after presetn that is taken from the ordered clamp as the clk_link side
  // shows it. A supply loss after an ordered power-down is the normal end and no event.
  always_ff @(posedge pclk) begin
    if (apb_srst) begin
      exposed <= !closed_ordered_sync;
      forced_event <= 1'b0;
    end else begin
      if (power_state_next == P_POWER_UP) begin
        exposed <= 1'b1;
      end else if (power_state_next == P_OFF) begin
        exposed <= 1'b0;
      end
      forced_event <= exposed && (power_state != P_OFF) && (power_state_next == P_OFF)
                      && !link_down_sync;
    end
  end

  assign domain_on = !closed_ordered_sync && !forced_sync;

  // clk_link synchronizers
  lex_sync u_want_sync (
    .clk(clk_link),
    .rst_n(link_arst_n),
    .d(want_on),
    .q(want_link)
  );

  lex_sync #(
    .RESET_VALUE(1'b1)
  ) u_forced_link_sync (
    .clk(clk_link),
    .rst_n(link_rst_n),
    .d(clamp_forced),
    .q(forced_link)
  );

  // clk_link sequence
  always_comb begin
    link_state_next = link_state;
    case (link_state)
      L_DOWN: begin
        if (!forced_link && want_link && core_clock_en && (reset_count == RESET_EDGES)) begin
          link_state_next = L_RELEASED;
        end
      end
      L_RELEASED: begin
        if (forced_link || !want_link) begin
          link_state_next = L_DOWN;
        end else begin
          link_state_next = L_ON;
        end
      end
      L_ON: begin
        if (forced_link) begin
          link_state_next = L_DOWN;
        end else if (!want_link) begin
          link_state_next = L_STOPPING;
        end
      end
      L_STOPPING: begin
        if (forced_link) begin
          link_state_next = L_DOWN;
        end else if ((stop_wait == 2'd3) && tx_idle) begin
          link_state_next = L_CLOSING;
        end
      end
      L_CLOSING: begin
        if (forced_link) begin
          link_state_next = L_DOWN;
        end else begin
          link_state_next = L_CLOSED;
        end
      end
      L_CLOSED: begin
        link_state_next = L_DOWN;
      end
      default: begin
        link_state_next = L_DOWN;
      end
    endcase
  end

  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      link_state <= L_DOWN;
      reset_count <= '0;
      stop_wait <= '0;
      stop_req <= 1'b1;
      eng_allow <= 1'b0;
      core_clock_en <= 1'b0;
    end else begin
      link_state <= link_state_next;

      // Reset edges, counted only while the gate passes them to the engine
      if ((link_state != L_DOWN) || forced_link) begin
        reset_count <= '0;
      end else if (!core_clock_en) begin
        reset_count <= '0;
      end else if (reset_count != RESET_EDGES) begin
        reset_count <= reset_count + 6'd1;
      end

      if (link_state == L_STOPPING) begin
        if (stop_wait != 2'd3) begin
          stop_wait <= stop_wait + 2'd1;
        end
      end else begin
        stop_wait <= '0;
      end

      stop_req <= (link_state_next != L_ON);
      eng_allow <= (link_state_next == L_ON) || (link_state_next == L_STOPPING);

      // Engine clock: on from the start of the reset count until the engine has had its
      // reset edges on the way down, off at once on a forced closure
      if (forced_link) begin
        core_clock_en <= 1'b0;
      end else if (link_state_next != L_DOWN) begin
        core_clock_en <= 1'b1;
      end else if (link_state != L_DOWN) begin
        core_clock_en <= 1'b1;
      end else if (!core_clock_en) begin
        core_clock_en <= want_link;
      end else if (reset_count == RESET_EDGES) begin
        core_clock_en <= want_link;
      end
    end
  end

  // Ordered clamp, VDD_SW reset and down status: set at once by the link reset pin, also
  // with no clock. The set comes from the pin because the synchronizer output can hold its
  // low level from power-up, and then an edge-triggered model never sets these flops. The
  // release needs no timing in functional mode, since link_srst holds every D input at 1
  // for four more edges.
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      closed_ordered <= 1'b1;
      sw_reset_flop <= 1'b1;
      link_down <= 1'b1;
      link_reset <= 1'b1;
    end else begin
      closed_ordered <= link_srst || !((link_state_next == L_ON) || (link_state_next == L_STOPPING)
                                       || (link_state_next == L_CLOSING));
      sw_reset_flop <= link_srst || (link_state_next == L_DOWN);
      link_down <= link_srst || ((link_state_next == L_DOWN) && !want_link);
      link_reset <= link_srst;
    end
  end

  // Link clock activity for STATUS.link_clock: the top bit toggles every 8 cycles
  always_ff @(posedge clk_link) begin
    if (link_srst) begin
      activity_count <= '0;
    end else begin
      activity_count <= activity_count + 4'd1;
    end
  end

  assign link_activity = activity_count[3];

  // Test mode holds the clamps open while the supply is good and resets the engine from the pin
  assign clamp_open = test_mode ? pwr_good : !(closed_ordered || clamp_forced);
  assign sw_reset = test_mode ? !link_arst_n : (sw_reset_flop || clamp_forced);

endmodule
