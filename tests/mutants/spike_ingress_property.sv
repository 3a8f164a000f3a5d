// The spike ingress against a count of the spikes that each core has handed
// over with each parity and that have not yet left on up_data. After an
// advance the uplink carries only spikes of the old parity while any is left,
// and the marker goes in the first cycle with a credit in which none is left,
// alone only if no spike of the new tick waits in a fifo.
module spike_ingress_property
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  core_spike_valid,
  input  logic [63:0] core_spike_data,
  input  logic        tick_advance_now,
  input  logic        up_credit
);

  localparam int CREDIT_BITS = $clog2(UP_CREDITS + 1);

  logic [3:0]          core_spike_ready;
  logic                tick_parity;
  logic                up_valid;
  logic [UP_WIDTH-1:0] up_data;

  spike_ingress u_spike_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .core_spike_valid(core_spike_valid),
    .core_spike_data(core_spike_data),
    .core_spike_ready(core_spike_ready),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit)
  );

  // the parity flips on the edge that takes the advance, as in the quadrant
  // barrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tick_parity <= 1'b0;
    else
      tick_parity <= tick_parity ^ tick_advance_now;
  end

  // item on the uplink
  logic       item_marker;
  logic       item_spike;
  logic       item_parity;
  logic [1:0] item_core;

  assign item_marker = up_valid && up_data[20];
  assign item_spike = up_valid && up_data[19];
  assign item_parity = up_data[18];
  assign item_core = up_data[17:16];

  // spikes handed over and not yet seen on up_data, per core and parity
  logic [3:0] transfer;
  logic [3:0] held [4][2];
  logic [3:0] pin_full;
  logic [3:0] pin_parity;

  assign transfer = core_spike_valid & core_spike_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        held[c][0] <= '0;
        held[c][1] <= '0;
      end
      pin_full <= '0;
      pin_parity <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 2; p++) begin
          held[c][p] <= held[c][p] + 4'(transfer[c] && tick_parity == 1'(p))
                        - 4'(item_spike && item_core == 2'(c) && item_parity == 1'(p));
        end
      end
      pin_full <= transfer;
      pin_parity <= {4{tick_parity}};
    end
  end

  // left in the pin registers and the fifos, and waiting in the fifos
  logic [3:0] left [4][2];
  logic [3:0] waiting [4][2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        left[c][p] = held[c][p] - 4'(item_spike && item_core == 2'(c) && item_parity == 1'(p));
        waiting[c][p] = left[c][p] - 4'(pin_full[c] && pin_parity[c] == 1'(p));
      end
    end
  end

  logic old_left;
  logic new_waiting;

  always_comb begin
    old_left = 1'b0;
    new_waiting = 1'b0;
    for (int c = 0; c < 4; c++) begin
      old_left |= left[c][!tick_parity] != '0;
      new_waiting |= waiting[c][tick_parity] != '0;
    end
  end

  // marker owed from the advance until it is seen on up_data
  logic owed_q;
  logic owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owed_q <= 1'b0;
    else if (tick_advance_now)
      owed_q <= 1'b1;
    else if (item_marker)
      owed_q <= 1'b0;
  end

  assign owed = owed_q && !item_marker;

  // A credit returned on up_credit can be spent from the second cycle after
  // it, behind the pin register. The item on up_data was sent in the cycle
  // before and has taken its credit.
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_pin;
  logic                   have_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(UP_CREDITS);
      credit_pin <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(up_valid) + CREDIT_BITS'(credit_pin);
      credit_pin <= up_credit;
    end
  end

  assign have_credit = credits > CREDIT_BITS'(up_valid);

  // items at the top, not yet returned
  logic [CREDIT_BITS-1:0] at_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      at_top <= '0;
    else
      at_top <= at_top + CREDIT_BITS'(up_valid) - CREDIT_BITS'(up_credit);
  end

  // what the next item must be
  logic marker_due;
  logic new_waited;
  logic old_only;
  logic old_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_due <= 1'b0;
      new_waited <= 1'b0;
      old_only <= 1'b0;
      old_parity <= 1'b0;
    end else begin
      marker_due <= owed && !old_left && have_credit;
      new_waited <= new_waiting;
      old_only <= owed && old_left;
      old_parity <= !tick_parity;
    end
  end

  // from a reset on
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

  // The quadrant advances again only after this marker has reached the
  // stores, and the top returns a credit only for an item it holds.
  always_comb begin
    if (first) assume (!rst_n);
    if (owed) assume (!tick_advance_now);
    if (up_credit) assume (at_top != '0 || up_valid);
  end

  always_comb begin
    if (!first && rst_n) begin
      spike_known: assert (!item_spike || held[item_core][item_parity] != '0);
      old_first: assert (!(up_valid && old_only) || (item_spike && item_parity == old_parity && !item_marker));
      marker_prompt: assert (item_marker == marker_due);
      marker_with_spike: assert (!item_marker || item_spike == new_waited);
    end
  end

  // Lemmas for the induction: the counts match the pin registers, the fifos
  // and up_data, spikes of the old parity come before those of the new one
  // in each core, and the marker and credit state match the port's view.
  for (genvar c = 0; c < 4; c++) begin : g_core_lemma
    logic [2:0] count;
    logic [1:0] read_pointer;
    logic       pin_valid;
    logic       pin_bit;
    logic [3:0] entry_parity;
    logic [3:0] stored [2];
    logic [3:0] seen [2];
    logic       order_kept;

    assign count = u_spike_ingress.g_core[c].count;
    assign read_pointer = u_spike_ingress.g_core[c].read_pointer;
    assign pin_valid = u_spike_ingress.g_core[c].pin_valid;
    assign pin_bit = u_spike_ingress.g_core[c].pin_parity;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign entry_parity[e] = u_spike_ingress.g_core[c].g_entry[e].value[16];
    end

    // in fifo order, then the pin register
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        stored[p] = '0;
        for (int i = 0; i < 4; i++) begin
          if (3'(i) < count && entry_parity[2'(read_pointer + 2'(i))] == 1'(p))
            stored[p] += 4'd1;
        end
        seen[p] = stored[p] + 4'(pin_valid && pin_bit == 1'(p))
                  + 4'(item_spike && item_core == 2'(c) && item_parity == 1'(p));
      end
      order_kept = 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (3'(i + 1) < count && entry_parity[2'(read_pointer + 2'(i))] == tick_parity
            && entry_parity[2'(read_pointer + 2'(i + 1))] != tick_parity)
          order_kept = 1'b0;
      end
      if (count != '0 && pin_valid && entry_parity[2'(read_pointer + 2'(count - 3'd1))] == tick_parity
          && pin_bit != tick_parity)
        order_kept = 1'b0;
    end

    always_comb begin
      if (!first && rst_n) begin
        assert (count <= 3'd4);
        assert (u_spike_ingress.g_core[c].write_pointer == 2'(read_pointer + 2'(count)));
        assert (32'(count) + 32'(pin_valid) <= 4);
        assert (!u_spike_ingress.g_core[c].ready || 32'(count) + 32'(pin_valid) <= 3);
        assert (pin_valid == pin_full[c]);
        assert (!pin_valid || pin_bit == pin_parity[c]);
        assert (held[c][0] == seen[0]);
        assert (held[c][1] == seen[1]);
        assert (order_kept);
        assert (owed_q || left[c][!tick_parity] == '0);
      end
    end
  end

  always_comb begin
    if (!first && rst_n) begin
      assert (u_spike_ingress.marker_owed == owed);
      assert (u_spike_ingress.credits == credits - CREDIT_BITS'(up_valid));
      assert (u_spike_ingress.credit_pin == credit_pin);
      assert (32'(credits) + 32'(at_top) + 32'(credit_pin) == UP_CREDITS);
      assert (credits >= CREDIT_BITS'(up_valid));
    end
  end

endmodule
