// The entry distributor and a quadrant's spike ingress, each with every input
// free, against the credit count that the inverted-gate proofs take as the
// sender's: down by one with each valid word, up by one with each credit
// returned. The receiver returns a credit only for a word it holds, which
// those proofs show of the slot store and the ingress arbiter.
module credit_proof
  import router_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    row_valid,
  input  logic                    entry0_valid,
  input  logic [19:0]             entry0,
  input  logic                    entry1_valid,
  input  logic [19:0]             entry1,
  input  logic [DELAY_BITS-1:0]   delay,
  input  logic                    parity,
  input  logic [2:0]              markers,
  input  logic [3:0]              down_credit,

  input  logic [3:0]              core_spike_valid,
  input  logic [63:0]             core_spike_data,
  input  logic                    tick_parity,
  input  logic                    tick_advance_now,
  input  logic                    up_credit
);

  localparam int DOWN_BITS = $clog2(DOWN_CREDITS + 1);
  localparam int UP_BITS = $clog2(UP_CREDITS + 1);

  logic                    row_ready;
  logic [3:0]              down_valid;
  logic [4*DOWN_WIDTH-1:0] down_data;
  logic [31:0]             entry_count;
  logic [3:0]              core_spike_ready;
  logic                    up_valid;
  logic [UP_WIDTH-1:0]     up_data;

  entry_distributor u_entry_distributor (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .entry0_valid(entry0_valid),
    .entry0(entry0),
    .entry1_valid(entry1_valid),
    .entry1(entry1),
    .delay(delay),
    .parity(parity),
    .markers(markers),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .entry_count(entry_count)
  );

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

  // the receivers' view of the credits
  logic [DOWN_BITS-1:0] down_count [4];
  logic [UP_BITS-1:0]   up_count;
  logic                 first = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        down_count[q] <= DOWN_BITS'(DOWN_CREDITS);
      end
      up_count <= UP_BITS'(UP_CREDITS);
    end else begin
      for (int q = 0; q < 4; q++) begin
        down_count[q] <= down_count[q] - DOWN_BITS'(down_valid[q]) + DOWN_BITS'(down_credit[q]);
      end
      up_count <= up_count - UP_BITS'(up_valid) + UP_BITS'(up_credit);
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // a credit comes back only for a word that has arrived and is not yet
  // returned
  always_comb begin
    if (first) assume (!rst_n);
    for (int q = 0; q < 4; q++) begin
      if (down_credit[q]) assume (32'(down_count[q]) + 32'(down_valid[q]) < DOWN_CREDITS);
    end
    if (up_credit) assume (32'(up_count) + 32'(up_valid) < UP_CREDITS);
  end

  // sends only against a credit, and the sender's count trails the
  // receivers' by the words and credits in flight; the bad cases look for
  // a send without a credit alone
  for (genvar q = 0; q < 4; q++) begin : g_link
    always_comb begin
      if (!first && rst_n) begin
        down_sent: assert (!down_valid[q] || down_count[q] != '0);
`ifndef SENT_ONLY
        down_kept: assert (32'(u_entry_distributor.credits[q]) + 32'(u_entry_distributor.credit_return[q])
                           + 32'(down_valid[q]) == 32'(down_count[q]));
`endif
      end
    end
  end

  always_comb begin
    if (!first && rst_n) begin
      up_sent: assert (!up_valid || up_count != '0);
`ifndef SENT_ONLY
      up_kept: assert (32'(u_spike_ingress.credits) + 32'(u_spike_ingress.credit_pin) + 32'(up_valid)
                       == 32'(up_count));
`endif
    end
  end


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule
