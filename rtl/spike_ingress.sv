module spike_ingress
  import router_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          core_spike_valid,
  input  logic [63:0]         core_spike_data,
  output logic [3:0]          core_spike_ready,

  input  logic                tick_parity,
  input  logic                tick_advance_now,

  output logic                up_valid,
  output logic [UP_WIDTH-1:0] up_data,
  input  logic                up_credit
);

  localparam int DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(UP_CREDITS + 1);

  logic [3:0]             transfer;
  logic [16:0]            head [4];
  logic [3:0]             head_valid;
  logic [3:0]             head_old;
  logic [3:0]             pin_old;
  logic [3:0]             pin_held;
  logic [3:0]             eligible;
  logic [3:0]             pop;
  logic                   old_left;
  logic                   marker_owed;
  logic                   marker_now;
  logic [1:0]             last_core;
  logic [1:0]             pick;
  logic                   spike_send;
  logic                   marker_alone;
  logic                   send;
  logic                   credit_pin;
  logic [CREDIT_BITS-1:0] credits;
  logic                   up_clk;
  logic                   ingress_busy;
  logic                   ingress_active;
  logic                   ingress_clk;
  logic                   credit_load;
  logic                   credit_clk;

  // ingress branch
  // The ingress sleeps from the second cycle with no spike held or offered, no
  // marker owed and no credit coming in or returned, which lets ready and
  // up_valid take their last value.
  assign ingress_active = |core_spike_valid || up_credit || tick_advance_now || ingress_busy;

  clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(ingress_clk)
  );

  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n)
      ingress_busy <= 1'b1;
    else
      ingress_busy <= |core_spike_valid || up_credit || tick_advance_now
                      || |pin_held || |head_valid || marker_owed || credit_pin;
  end

  // pin registers and per-core fifos
  for (genvar c = 0; c < 4; c++) begin : g_core
    logic [DEPTH-1:0][16:0] entry;
    logic [DEPTH-1:0]       entry_clk;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic                   ready;
    logic                   pin_valid;
    logic                   pin_parity;
    logic [15:0]            pin_spike;
    logic                   pin_clk;
    logic                   control_load;
    logic                   control_clk;

    assign transfer[c] = core_spike_valid[c] & ready;
    assign core_spike_ready[c] = ready;

    // the spike takes the parity of the tick current at its transfer
    clock_gate u_pin_gate (
      .clk(ingress_clk),
      .enable(transfer[c] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_spike <= '0;
        pin_parity <= 1'b0;
      end else begin
        pin_spike <= core_spike_data[16*c +: 16];
        pin_parity <= tick_parity;
      end
    end

    always_ff @(posedge ingress_clk or negedge rst_n) begin
      if (!rst_n)
        pin_valid <= 1'b0;
      else
        pin_valid <= transfer[c];
    end

    assign pin_held[c] = pin_valid;

    // fifo storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      clock_gate u_entry_gate (
        .clk(ingress_clk),
        .enable((pin_valid && write_pointer == 2'(e)) || !rst_n),
        .scan_en(scan_en),
        .gated_clk(entry_clk[e])
      );

      logic [16:0] value;

      always_ff @(posedge entry_clk[e] or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else
          value <= {pin_parity, pin_spike};
      end

      assign entry[e] = value;
    end

    // fifo control
    assign control_load = pin_valid || pop[c];

    clock_gate u_control_gate (
      .clk(ingress_clk),
      .enable(control_load || !rst_n),
      .scan_en(scan_en),
      .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (pin_valid)
          write_pointer <= write_pointer + 2'd1;
        if (pop[c])
          read_pointer <= read_pointer + 2'd1;
        count <= count + 3'(pin_valid) - 3'(pop[c]);
      end
    end

    assign head[c] = entry[read_pointer];
    assign head_valid[c] = count != 3'd0;

    // Ready leaves room for the spike in the pin register and one more in
    // flight. The pop of this cycle is left out to keep the merge off this path.
    always_ff @(posedge ingress_clk or negedge rst_n) begin
      if (!rst_n)
        ready <= 1'b0;
      else
        ready <= count + 3'(pin_valid) + 3'(transfer[c]) < 3'(DEPTH);
    end

    assign head_old[c] = head_valid[c] & (head[c][16] != tick_parity);
    assign pin_old[c] = pin_valid & (pin_parity != tick_parity);
  end

  // merge
  // After an advance only spikes of the old tick leave, so the marker can
  // follow the last of them. Spikes are in acceptance order within a core, so
  // a fifo head of the new tick means that core has no old spike left.
  assign old_left = |head_old | |pin_old;
  assign marker_now = marker_owed & ~old_left;

  always_comb begin
    for (int c = 0; c < 4; c++)
      eligible[c] = (marker_owed & old_left) ? head_old[c] : head_valid[c];
  end

  always_comb begin
    pick = last_core;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_core + 2'(step))])
        pick = 2'(last_core + 2'(step));
    end
  end

  assign send = credits != '0 & (|eligible | marker_now);
  assign spike_send = send & |eligible;
  assign marker_alone = send & ~|eligible;

  always_comb begin
    pop = '0;
    pop[pick] = spike_send;
  end

  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n)
      last_core <= '0;
    else if (spike_send)
      last_core <= pick;
  end

  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n)
      marker_owed <= 1'b0;
    else if (tick_advance_now)
      marker_owed <= 1'b1;
    else if (send & marker_now)
      marker_owed <= 1'b0;
  end

  // checks, from the first reset on, because the state before it is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the next advance needs this marker at the store, so it cannot come first
  marker_before_advance: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    tick_advance_now |-> !marker_owed);

  // uplink output registers
  clock_gate u_up_gate (
    .clk(ingress_clk),
    .enable(send || !rst_n),
    .scan_en(scan_en),
    .gated_clk(up_clk)
  );

  always_ff @(posedge up_clk or negedge rst_n) begin
    if (!rst_n)
      up_data <= '0;
    else if (marker_alone)
      up_data <= {1'b1, 1'b0, tick_parity, 2'd0, 16'd0};
    else
      up_data <= {marker_now, 1'b1, head[pick][16], pick, head[pick][15:0]};
  end

  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n)
      up_valid <= 1'b0;
    else
      up_valid <= send;
  end

  // credits
  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n)
      credit_pin <= 1'b0;
    else
      credit_pin <= up_credit;
  end

  assign credit_load = send || credit_pin;

  clock_gate u_credit_gate (
    .clk(ingress_clk),
    .enable(credit_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(UP_CREDITS);
    else
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_pin);
  end

endmodule
