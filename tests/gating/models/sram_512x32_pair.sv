// The macro without its array. A read (a rising A_CLK with A_MEN and A_REN
// high) loads A_DOUT with a free word, which holds through writes as the
// kit's model does with A_REN low, and the miter ties that word to the other
// copy's macro and asserts that both copies access it in the same step with
// the same controls, address and written data.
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

  logic [31:0] fresh;

  free_word #(.WIDTH(32)) u_fresh (
    .value(fresh)
  );

  // last access
  logic        access_toggle;
  logic        access_write;
  logic        access_read;
  logic [8:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  logic        access_bist;

  always_ff @(posedge A_CLK) begin
    if (A_MEN) begin
      if (A_REN) begin
        A_DOUT <= fresh;
      end
      access_toggle <= !access_toggle;
      access_write <= A_WEN;
      access_read <= A_REN;
      access_address <= A_ADDR;
      if (A_WEN) begin
        access_data <= A_DIN;
        access_mask <= A_BM;
      end
    end
  end

  assign access_bist = A_BIST_EN;

endmodule
