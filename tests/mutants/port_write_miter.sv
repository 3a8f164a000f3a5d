// The fixed top's register port, once as designed and once with the mutant's
// fanout_write, on the same inputs, with both clocks free and each reset free
// to change at any step. Nothing in the port reads fanout_write, so the other
// outputs are those of the design. fanout_write must agree in the cycle after
// fanout_req. The fan-out lookup reads table_write only together with
// table_active, its register of table_req, so it sees the same table port
// from both copies.
module port_write_miter (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        source_done,
  input  logic [31:0] source_rdata,
  input  logic        fanout_done,
  input  logic [63:0] fanout_rdata,
  input  logic [31:0] tick_count,
  input  logic [31:0] entry_count,
  input  logic        spike_drop,
  input  logic        source_corrected,
  input  logic        source_uncorrectable,
  input  logic        range_drop,
  input  logic        fanout_corrected,
  input  logic        fanout_uncorrectable,
  input  logic [1:0]  delay_drops,
  input  logic [3:0]  pool_overflow
);

  `define PORT_COPY(NAME, PORT) \
  logic        NAME``_reg_ack; \
  logic [31:0] NAME``_reg_rdata; \
  logic        NAME``_source_req; \
  logic        NAME``_source_write; \
  logic [9:0]  NAME``_source_index; \
  logic [31:0] NAME``_source_wdata; \
  logic        NAME``_fanout_req; \
  logic        NAME``_fanout_write; \
  logic [9:0]  NAME``_fanout_index; \
  logic [63:0] NAME``_fanout_wdata; \
  PORT u_``NAME ( \
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write), \
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(NAME``_reg_ack), .reg_rdata(NAME``_reg_rdata), \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), \
    .source_req(NAME``_source_req), .source_write(NAME``_source_write), .source_index(NAME``_source_index), \
    .source_wdata(NAME``_source_wdata), .source_done(source_done), .source_rdata(source_rdata), \
    .fanout_req(NAME``_fanout_req), .fanout_write(NAME``_fanout_write), .fanout_index(NAME``_fanout_index), \
    .fanout_wdata(NAME``_fanout_wdata), .fanout_done(fanout_done), .fanout_rdata(fanout_rdata), \
    .tick_count(tick_count), .entry_count(entry_count), .spike_drop(spike_drop), \
    .source_corrected(source_corrected), .source_uncorrectable(source_uncorrectable), .range_drop(range_drop), \
    .fanout_corrected(fanout_corrected), .fanout_uncorrectable(fanout_uncorrectable), \
    .delay_drops(delay_drops), .pool_overflow(pool_overflow) \
  );

  `PORT_COPY(design, register_port)
  `PORT_COPY(mutant, register_port_mutant)

  // the lookup's table_active
  logic table_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_active <= 1'b0;
    end else begin
      table_active <= design_fanout_req;
    end
  end

  // start in both resets, the registers without a reset alike
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n && !reg_rst_n && !clk && !reg_clk);
      assume (u_design.held_write == u_mutant.held_write);
      assume (u_design.held_addr == u_mutant.held_addr);
      assume (u_design.held_wdata == u_mutant.held_wdata);
      assume (u_design.reg_rdata == u_mutant.reg_rdata);
      assume (u_design.read_data == u_mutant.read_data);
      assume (u_design.staged_low == u_mutant.staged_low);
      assume (u_design.u_state_sync.capture == u_mutant.u_state_sync.capture);
      assume (u_design.u_state_sync.q == u_mutant.u_state_sync.q);
    end
  end

  always_comb begin
    if (!first) begin
      fanout_write_agrees: assert (!table_active || mutant_fanout_write == design_fanout_write);
    end
  end

endmodule
