// The fixed top's register port, once as designed and once with the mutant's
// fan-out request, on the same inputs, with both clocks free and each reset
// free to change at any step. Each copy drives its own model of the fan-out
// lookup's table port, whose registers are those of the lookup, and a table
// read returns the same word to both. Nothing in the port reads fanout_req,
// and the port reads table_done only while table_wait is set and table_rdata
// only with table_done then in a read, so both copies are given the design's, and the
// mutant's must agree with them there. The two lookups' table ports may
// differ only by a read of row 0 of table 0 in the cycle after the first edge
// that follows a core reset, when the row sequencer, reset with them, holds
// row_valid low, so that the lookup's row_ready is not used.
module port_request_miter (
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
  input  logic [63:0] table_word,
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
  logic        NAME``_table_done; \
  logic [63:0] NAME``_table_rdata; \
  PORT u_``NAME ( \
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write), \
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(NAME``_reg_ack), .reg_rdata(NAME``_reg_rdata), \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), \
    .source_req(NAME``_source_req), .source_write(NAME``_source_write), .source_index(NAME``_source_index), \
    .source_wdata(NAME``_source_wdata), .source_done(source_done), .source_rdata(source_rdata), \
    .fanout_req(NAME``_fanout_req), .fanout_write(NAME``_fanout_write), .fanout_index(NAME``_fanout_index), \
    .fanout_wdata(NAME``_fanout_wdata), .fanout_done(design_table_done), .fanout_rdata(design_table_rdata), \
    .tick_count(tick_count), .entry_count(entry_count), .spike_drop(spike_drop), \
    .source_corrected(source_corrected), .source_uncorrectable(source_uncorrectable), .range_drop(range_drop), \
    .fanout_corrected(fanout_corrected), .fanout_uncorrectable(fanout_uncorrectable), \
    .delay_drops(delay_drops), .pool_overflow(pool_overflow) \
  );

  `PORT_COPY(design, register_port)
  `PORT_COPY(mutant, register_port_mutant)

  // the lookup's table port
  `define TABLE_PORT(NAME) \
  logic NAME``_table_active; \
  logic NAME``_table_capture; \
  logic NAME``_table_return; \
  always_ff @(posedge clk or negedge rst_n) begin \
    if (!rst_n) begin \
      NAME``_table_active <= 1'b0; \
      NAME``_table_capture <= 1'b0; \
      NAME``_table_return <= 1'b0; \
      NAME``_table_done <= 1'b0; \
    end else begin \
      NAME``_table_active <= NAME``_fanout_req; \
      NAME``_table_capture <= NAME``_table_active && !NAME``_fanout_write; \
      NAME``_table_return <= NAME``_table_capture; \
      NAME``_table_done <= (NAME``_table_active && NAME``_fanout_write) || NAME``_table_return; \
    end \
  end \
  always_ff @(posedge clk) begin \
    if (NAME``_table_return) begin \
      NAME``_table_rdata <= table_word; \
    end \
  end

  `TABLE_PORT(design)
  `TABLE_PORT(mutant)

  // cycle after the first edge that follows a core reset
  logic [1:0] since_reset;
  logic       restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 2'd0;
    end else if (since_reset != 2'd2) begin
      since_reset <= since_reset + 2'd1;
    end
  end

  assign restarted = since_reset == 2'd1;

  // start in both resets, the registers without a reset alike, the registers without a reset alike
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
      assume (design_table_rdata == mutant_table_rdata);
    end
  end

  always_comb begin
    if (!first) begin
      table_done_agrees: assert (!u_design.table_wait || mutant_table_done == design_table_done);
      table_rdata_agrees: assert (!(u_design.table_wait && design_table_done && !u_design.access_write)
                                  || mutant_table_rdata == design_table_rdata);
      table_active_agrees: assert (mutant_table_active == design_table_active
                                   || (restarted && !mutant_fanout_write && mutant_fanout_index == '0));
      fanout_port_agrees: assert (!design_table_active
                                  || {mutant_fanout_write, mutant_fanout_index, mutant_fanout_wdata}
                                     == {design_fanout_write, design_fanout_index, design_fanout_wdata});
    end
  end

endmodule
