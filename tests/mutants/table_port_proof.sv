// The register port with its two clocks free, from the first core reset on:
// each table port raises its request for one cycle, no request follows within
// three cycles of the last, and write and index change only with a request.
// The resets change only after a rising edge of their own clock, as in the
// table proofs.
module table_port_proof (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n_in,
  input  logic        reg_rst_n_in,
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

  logic        rst_n;
  logic        reg_rst_n;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        source_req;
  logic        source_write;
  logic [9:0]  source_index;
  logic [31:0] source_wdata;
  logic        fanout_req;
  logic        fanout_write;
  logic [9:0]  fanout_index;
  logic [63:0] fanout_wdata;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_n <= reg_rst_n_in;
  end

  register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .source_req(source_req),
    .source_write(source_write),
    .source_index(source_index),
    .source_wdata(source_wdata),
    .source_done(source_done),
    .source_rdata(source_rdata),
    .fanout_req(fanout_req),
    .fanout_write(fanout_write),
    .fanout_index(fanout_index),
    .fanout_wdata(fanout_wdata),
    .fanout_done(fanout_done),
    .fanout_rdata(fanout_rdata),
    .tick_count(tick_count),
    .entry_count(entry_count),
    .spike_drop(spike_drop),
    .source_corrected(source_corrected),
    .source_uncorrectable(source_uncorrectable),
    .range_drop(range_drop),
    .fanout_corrected(fanout_corrected),
    .fanout_uncorrectable(fanout_uncorrectable),
    .delay_drops(delay_drops),
    .pool_overflow(pool_overflow)
  );

  // table port history, as in fanout_table_miter.sv
  logic       reset_seen = 1'b0;
  logic [2:0] fanout_history;
  logic       fanout_last_write;
  logic [9:0] fanout_last_index;
  logic [2:0] source_history;
  logic       source_last_write;
  logic [9:0] source_last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    fanout_history <= {fanout_history[1:0], fanout_req};
    fanout_last_write <= fanout_write;
    fanout_last_index <= fanout_index;
    source_history <= {source_history[1:0], source_req};
    source_last_write <= source_write;
    source_last_index <= source_index;
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      fanout_gap: assert (!fanout_req || fanout_history == 3'b000);
      fanout_held: assert (fanout_req || (fanout_write == fanout_last_write && fanout_index == fanout_last_index));
      source_gap: assert (!source_req || source_history == 3'b000);
      source_held: assert (source_req || (source_write == source_last_write && source_index == source_last_index));
    end
  end

endmodule
