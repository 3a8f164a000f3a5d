// The top's entry distributor, once as designed and once with the mutant's
// tick_parity, on the same inputs. Every output must agree in every cycle but
// for the parity bit of a downlink word without an entry (bit 23 where bit 24
// is low), which the slot store does not read (distributor_parity_proof.sv).
module distributor_parity_miter
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  row_valid,
  input  logic                  entry0_valid,
  input  logic [19:0]           entry0,
  input  logic                  entry1_valid,
  input  logic [19:0]           entry1,
  input  logic [DELAY_BITS-1:0] delay,
  input  logic                  parity,
  input  logic [2:0]            markers,
  input  logic [3:0]            down_credit
);

  logic                    design_row_ready;
  logic [3:0]              design_down_valid;
  logic [4*DOWN_WIDTH-1:0] design_down_data;
  logic [31:0]             design_entry_count;
  logic                    mutant_row_ready;
  logic [3:0]              mutant_down_valid;
  logic [4*DOWN_WIDTH-1:0] mutant_down_data;
  logic [31:0]             mutant_entry_count;

  entry_distributor u_design (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_ready(design_row_ready),
    .entry0_valid(entry0_valid),
    .entry0(entry0),
    .entry1_valid(entry1_valid),
    .entry1(entry1),
    .delay(delay),
    .parity(parity),
    .markers(markers),
    .down_valid(design_down_valid),
    .down_data(design_down_data),
    .down_credit(down_credit),
    .entry_count(design_entry_count)
  );

  entry_distributor_mutant u_mutant (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_ready(mutant_row_ready),
    .entry0_valid(entry0_valid),
    .entry0(entry0),
    .entry1_valid(entry1_valid),
    .entry1(entry1),
    .delay(delay),
    .parity(parity),
    .markers(markers),
    .down_valid(mutant_down_valid),
    .down_data(mutant_down_data),
    .down_credit(down_credit),
    .entry_count(mutant_entry_count)
  );

  // start in reset, both copies alike
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_design.link_word == u_mutant.link_word);
    end
  end

  logic [DOWN_WIDTH-1:0] design_word [4];
  logic [DOWN_WIDTH-1:0] mutant_word [4];
  logic [DOWN_WIDTH-1:0] parity_free [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      design_word[q] = design_down_data[q*DOWN_WIDTH +: DOWN_WIDTH];
      mutant_word[q] = mutant_down_data[q*DOWN_WIDTH +: DOWN_WIDTH];
      parity_free[q] = design_word[q][24] ? '0 : DOWN_WIDTH'(1) << 23;
    end
  end

  always_comb begin
    if (!first) begin
      assert (mutant_row_ready == design_row_ready);
      assert (mutant_down_valid == design_down_valid);
      assert (mutant_entry_count == design_entry_count);
      for (int q = 0; q < 4; q++) begin
        assert (((mutant_word[q] ^ design_word[q]) & ~parity_free[q]) == '0);
      end
    end
  end

  // lemmas: every register but tick_parity agrees
`ifndef PORTS_ONLY
  always_comb begin
    if (!first) begin
      assert ({u_mutant.second, u_mutant.marker_total, u_mutant.marker_pending, u_mutant.entries_sent,
               u_mutant.credit_return}
              == {u_design.second, u_design.marker_total, u_design.marker_pending, u_design.entries_sent,
                  u_design.credit_return});
      assert (u_mutant.credits == u_design.credits);
    end
  end
`endif


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule
