// The top's ingress arbiter with both clock edges: clk is a free input, so
// that the proof sees rising and falling edges and any time between them.
// The inputs come from registers on the rising edge, as at the top; the reset
// may fall and rise at any time. Each quadrant sends only against a credit.
module ingress_gate_proof
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            up_valid_in,
  input  logic [4*UP_WIDTH-1:0] up_data_in,
  input  logic                  item_ready_in
);

  localparam int CREDIT_BITS = $clog2(UP_CREDITS + 1);

  logic [3:0]            up_valid;
  logic [4*UP_WIDTH-1:0] up_data;
  logic [3:0]            up_credit;
  logic                  item_ready;
  logic                  item_valid;
  logic                  item_marker;
  logic                  item_spike_valid;
  logic                  item_parity;
  logic [1:0]            item_quadrant;
  logic [1:0]            item_core;
  logic [15:0]           item_spike;
  logic [CREDIT_BITS-1:0] credits [4];

  ingress_arbiter u_ingress_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike)
  );

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= '0;
      for (int q = 0; q < 4; q++) begin
        credits[q] <= CREDIT_BITS'(UP_CREDITS);
      end
    end else begin
      up_valid <= up_valid_in;
      for (int q = 0; q < 4; q++) begin
        credits[q] <= credits[q] - CREDIT_BITS'(up_valid_in[q]) + CREDIT_BITS'(up_credit[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    up_data <= up_data_in;
    item_ready <= item_ready_in;
  end

  // A quadrant's ingress counts its credits down as it sends and up a cycle
  // after up_credit, so it never holds more credits than this count.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      assume (!up_valid_in[q] || credits[q] != '0);
    end
  end

  // every credit is held here, in flight or in the FIFO
`ifndef PORTS_ONLY
  always_comb begin
    if (u_ingress_arbiter.proof_reset_seen) begin
      for (int q = 0; q < 4; q++) begin
        assert (32'(credits[q]) + 32'(up_valid[q]) + 32'(u_ingress_arbiter.link_valid[q])
                + 32'(u_ingress_arbiter.fill[q]) + 32'(up_credit[q]) == UP_CREDITS);
      end
    end
  end
`endif

endmodule
