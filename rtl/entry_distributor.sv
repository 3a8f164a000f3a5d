module entry_distributor
  import router_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    row_valid,
  output logic                    row_ready,
  input  logic                    entry0_valid,
  input  logic [19:0]             entry0,
  input  logic                    entry1_valid,
  input  logic [19:0]             entry1,
  input  logic [DELAY_BITS-1:0]   delay,
  input  logic                    parity,
  input  logic [2:0]              markers,

  output logic [3:0]              down_valid,
  output logic [4*DOWN_WIDTH-1:0] down_data,
  input  logic [3:0]              down_credit,

  output logic [31:0]             entry_count
);

  localparam int CREDIT_BITS = $clog2(DOWN_CREDITS + 1);

  logic [3:0]             credit_return;
  logic [CREDIT_BITS-1:0] credits [4];
  logic [3:0]             has_credit;

  logic                   second;
  logic [2:0]             marker_total;
  logic                   tick_parity;
  logic [3:0]             marker_pending;

  logic [1:0]             target_0;
  logic [1:0]             target_1;
  logic                   pair;
  logic                   need_0;
  logic                   need_1;
  logic                   go;
  logic                   send_0;
  logic                   send_1;
  logic [3:0]             marker_tally;
  logic                   marker_hit;
  logic                   alone_parity;

  logic [3:0]             marker_due;
  logic [3:0]             to_0;
  logic [3:0]             to_1;
  logic [3:0]             alone;
  logic [3:0]             link_send;
  logic [1:0]             entries_sent;
  logic [3:0][25:0]       link_word;

  // credit return pin registers
  // These sample the quadrants' credits at every edge, because an enable made
  // from the credits in the same cycle would not meet timing at a gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= down_credit;
    end
  end

  // unit branch
  // The branch opens on registered state alone: a row offered, a marker
  // pending, a credit returned or a link word on its way.
  logic unit_active;
  logic unit_clk;

  assign unit_active = row_valid | (|marker_pending) | (|credit_return) | (|down_valid);

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      has_credit[q] = credits[q] != '0;
    end
  end

  // a same-quadrant pair leaves in two cycles, entry 0 first
  assign target_0 = entry0[19:18];
  assign target_1 = entry1[19:18];
  assign pair = entry0_valid && entry1_valid && target_0 == target_1;
  assign need_0 = entry0_valid && !second;
  assign need_1 = entry1_valid && (second || !pair);
  assign go = row_valid && (!need_0 || has_credit[target_0]) && (!need_1 || has_credit[target_1]);
  assign send_0 = go && need_0;
  assign send_1 = go && need_1;
  assign row_ready = go && (second || !pair);

  // the fourth marker of a tick gives every downlink a pending marker
  assign marker_tally = {1'b0, marker_total} + {1'b0, markers};
  assign marker_hit = go && !second && marker_tally >= 4'd4;
  assign alone_parity = tick_parity ^ marker_hit;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      marker_due[q] = marker_pending[q] || marker_hit;
      to_0[q] = send_0 && target_0 == 2'(q);
      to_1[q] = send_1 && target_1 == 2'(q);
      alone[q] = marker_due[q] && !to_0[q] && !to_1[q] && has_credit[q];
      link_send[q] = to_0[q] || to_1[q] || alone[q];
    end
  end

  logic flow_load;
  logic flow_clk;

  assign flow_load = go | (|marker_pending) | (|credit_return);

  clock_gate u_flow_gate (
    .clk(unit_clk),
    .enable(flow_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(flow_clk)
  );

  always_ff @(posedge flow_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      marker_total <= '0;
      tick_parity <= 1'b0;
      marker_pending <= '0;
      for (int q = 0; q < 4; q++) begin
        credits[q] <= CREDIT_BITS'(DOWN_CREDITS);
      end
    end else begin
      if (go) begin
        second <= pair && !second;
      end
      if (go && !second) begin
        marker_total <= marker_hit ? 3'(marker_tally - 4'd4) : marker_tally[2:0];
      end
      if (marker_hit) begin
        tick_parity <= !tick_parity;
      end
      marker_pending <= marker_due & ~link_send;
      for (int q = 0; q < 4; q++) begin
        credits[q] <= credits[q] - CREDIT_BITS'(link_send[q]) + CREDIT_BITS'(credit_return[q]);
      end
    end
  end

  // downlink output registers
  logic pulse_load;
  logic pulse_clk;

  assign pulse_load = go | (|marker_pending) | (|down_valid);

  clock_gate u_pulse_gate (
    .clk(unit_clk),
    .enable(pulse_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid <= '0;
      entries_sent <= '0;
    end else begin
      down_valid <= link_send;
      entries_sent <= 2'(send_0) + 2'(send_1);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_link
    logic link_load;
    logic link_clk;

    assign link_load = link_send[q];

    clock_gate u_link_gate (
      .clk(unit_clk),
      .enable(link_load),
      .scan_en(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (to_0[q]) begin
        link_word[q] <= {marker_due[q], 1'b1, parity, delay, entry0[17:0]};
      end else if (to_1[q]) begin
        link_word[q] <= {marker_due[q], 1'b1, parity, delay, entry1[17:0]};
      end else begin
        link_word[q] <= {1'b1, 1'b0, alone_parity, 23'b0};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      down_data[q*DOWN_WIDTH +: DOWN_WIDTH] = {(DOWN_WIDTH - 26)'(0), link_word[q]};
    end
  end

  // entries are counted as the quadrants take them
  logic count_load;
  logic count_clk;

  assign count_load = entries_sent != '0;

  clock_gate u_count_gate (
    .clk(unit_clk),
    .enable(count_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + 32'(entries_sent);
    end
  end

endmodule
