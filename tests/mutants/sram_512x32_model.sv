// The kit's 512 x 32 macro with the array left out: a read returns any word,
// and the output holds until the next read. The slot store writes with A_REN
// low, so the write-through is not modelled.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  (* anyseq *) logic [31:0] stored;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && !A_WEN && A_REN) begin
      A_DOUT <= stored;
    end
  end

  always_comb begin
    assert (!(A_MEN && A_WEN && A_REN));
    assert (!A_BIST_EN);
  end

endmodule
