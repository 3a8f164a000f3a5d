// The top's fan-out lookup and entry distributor, once as designed and once
// with the mutant's table, on the same inputs and the same table words. Every
// output of the pair must agree in every cycle: the distributor's downlinks and
// entry count, and what the lookup gives the register port and the row
// sequencer. The table port is driven as the register port drives it.
module fanout_table_miter
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        row_valid,
  input  logic        row_read,
  input  logic [9:0]  row_index,
  input  logic        row_parity,
  input  logic [2:0]  row_markers,
  input  logic        table_req,
  input  logic        table_write,
  input  logic [9:0]  table_index,
  input  logic [63:0] table_wdata,
  input  logic [3:0]  down_credit
);

  localparam int ENTRY_BITS = 3 + 1 + DELAY_BITS + 2 * 21;

  logic                  design_row_ready;
  logic                  design_out_valid;
  logic                  design_out_ready;
  logic                  design_entry0_valid;
  logic [19:0]           design_entry0;
  logic                  design_entry1_valid;
  logic [19:0]           design_entry1;
  logic [DELAY_BITS-1:0] design_delay;
  logic                  design_parity;
  logic [2:0]            design_markers;
  logic                  design_table_done;
  logic [63:0]           design_table_rdata;
  logic                  design_corrected;
  logic                  design_uncorrectable;
  logic [1:0]            design_delay_drops;
  logic [3:0]            design_down_valid;
  logic [4*DOWN_WIDTH-1:0] design_down_data;
  logic [31:0]           design_entry_count;

  logic                  mutant_row_ready;
  logic                  mutant_out_valid;
  logic                  mutant_out_ready;
  logic                  mutant_entry0_valid;
  logic [19:0]           mutant_entry0;
  logic                  mutant_entry1_valid;
  logic [19:0]           mutant_entry1;
  logic [DELAY_BITS-1:0] mutant_delay;
  logic                  mutant_parity;
  logic [2:0]            mutant_markers;
  logic                  mutant_table_done;
  logic [63:0]           mutant_table_rdata;
  logic                  mutant_corrected;
  logic                  mutant_uncorrectable;
  logic [1:0]            mutant_delay_drops;
  logic [3:0]            mutant_down_valid;
  logic [4*DOWN_WIDTH-1:0] mutant_down_data;
  logic [31:0]           mutant_entry_count;

  fanout_lookup u_design (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_ready(design_row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers),
    .out_valid(design_out_valid),
    .out_ready(design_out_ready),
    .out_entry0_valid(design_entry0_valid),
    .out_entry0(design_entry0),
    .out_entry1_valid(design_entry1_valid),
    .out_entry1(design_entry1),
    .out_delay(design_delay),
    .out_parity(design_parity),
    .out_markers(design_markers),
    .table_req(table_req),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(design_table_done),
    .table_rdata(design_table_rdata),
    .corrected(design_corrected),
    .uncorrectable(design_uncorrectable),
    .delay_drops(design_delay_drops)
  );

  entry_distributor u_design_distributor (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(design_out_valid),
    .row_ready(design_out_ready),
    .entry0_valid(design_entry0_valid),
    .entry0(design_entry0),
    .entry1_valid(design_entry1_valid),
    .entry1(design_entry1),
    .delay(design_delay),
    .parity(design_parity),
    .markers(design_markers),
    .down_valid(design_down_valid),
    .down_data(design_down_data),
    .down_credit(down_credit),
    .entry_count(design_entry_count)
  );

  fanout_lookup_mutant u_mutant (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_ready(mutant_row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers),
    .out_valid(mutant_out_valid),
    .out_ready(mutant_out_ready),
    .out_entry0_valid(mutant_entry0_valid),
    .out_entry0(mutant_entry0),
    .out_entry1_valid(mutant_entry1_valid),
    .out_entry1(mutant_entry1),
    .out_delay(mutant_delay),
    .out_parity(mutant_parity),
    .out_markers(mutant_markers),
    .table_req(table_req),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(mutant_table_done),
    .table_rdata(mutant_table_rdata),
    .corrected(mutant_corrected),
    .uncorrectable(mutant_uncorrectable),
    .delay_drops(mutant_delay_drops)
  );

  entry_distributor u_mutant_distributor (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .row_valid(mutant_out_valid),
    .row_ready(mutant_out_ready),
    .entry0_valid(mutant_entry0_valid),
    .entry0(mutant_entry0),
    .entry1_valid(mutant_entry1_valid),
    .entry1(mutant_entry1),
    .delay(mutant_delay),
    .parity(mutant_parity),
    .markers(mutant_markers),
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

  // table port history
  logic [2:0] req_history;
  logic       last_write;
  logic [9:0] last_index;

  always_ff @(posedge clk) begin
    req_history <= {req_history[1:0], table_req};
    last_write <= table_write;
    last_index <= table_index;
  end

  // The register port loads the request, write and index at one edge, and
  // raises its next request only after table_done of the last one, at least
  // four cycles on.
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_design.capture_0 == u_mutant.capture_0 && u_design.capture_1 == u_mutant.capture_1);
      assume (u_design.capture_0_load == u_mutant.capture_0_load && u_design.capture_1_load == u_mutant.capture_1_load);
      assume (u_design.read_data_0 == u_mutant.read_data_0 && u_design.read_data_1 == u_mutant.read_data_1);
      assume (u_design.check_word == u_mutant.check_word && u_design.table_rdata == u_mutant.table_rdata);
      assume (u_design.storage == u_mutant.storage);
      assume (u_design_distributor.link_word == u_mutant_distributor.link_word);
    end else if (rst_n) begin
      assume (!table_req || req_history == 3'b000);
      assume (table_req || (table_write == last_write && table_index == last_index));
    end
    assume (u_design.u_table_0.u_macro.stored == u_mutant.u_table_0.u_macro.stored);
    assume (u_design.u_table_1.u_macro.stored == u_mutant.u_table_1.u_macro.stored);
  end

  // every output of the pair, and the macros' pins but for the read enable
  always_comb begin
    if (!first) begin
      assert (mutant_row_ready == design_row_ready);
      assert (mutant_table_done == design_table_done);
      assert (mutant_table_rdata == design_table_rdata);
      assert (mutant_corrected == design_corrected);
      assert (mutant_uncorrectable == design_uncorrectable);
      assert (mutant_delay_drops == design_delay_drops);
      assert (mutant_down_valid == design_down_valid);
      assert (mutant_down_data == design_down_data);
      assert (mutant_entry_count == design_entry_count);
      assert (u_mutant.sram_enable_0 == u_design.sram_enable_0);
      assert (u_mutant.sram_enable_1 == u_design.sram_enable_1);
      assert (u_mutant.sram_write == u_design.sram_write);
      assert (u_mutant.sram_address == u_design.sram_address);
    end
  end

  // A run that looks for a trace at the outputs alone leaves out the lemmas.
`ifndef PORTS_ONLY
  // Lemmas for the induction: the macro outputs and the registers behind them
  // may differ only where no read is in flight, and a stored row keeps its
  // entries and delay alike where they are valid.
  logic [63:0] design_read [2];
  logic [63:0] mutant_read [2];
  logic [63:0] design_capture [2];
  logic [63:0] mutant_capture [2];

  assign design_read = '{u_design.read_data_0, u_design.read_data_1};
  assign mutant_read = '{u_mutant.read_data_0, u_mutant.read_data_1};
  assign design_capture = '{u_design.capture_0, u_design.capture_1};
  assign mutant_capture = '{u_mutant.capture_0, u_mutant.capture_1};

  always_comb begin
    if (!first) begin
      assert ({u_mutant.table_active, u_mutant.table_capture, u_mutant.table_return}
              == {u_design.table_active, u_design.table_capture, u_design.table_return});
      assert ({u_mutant.capture_0_load, u_mutant.capture_1_load} == {u_design.capture_0_load, u_design.capture_1_load});
      // a stage's flags are reloaded as it empties, so none is left set
      assert (!u_design.read_issued || u_design.read_valid);
      assert (!u_design.decode_issued || u_design.decode_valid);
      assert (!u_design.check_good || u_design.check_valid);
      assert ({u_mutant.read_valid, u_mutant.read_issued, u_mutant.read_parity, u_mutant.read_bank, u_mutant.read_markers}
              == {u_design.read_valid, u_design.read_issued, u_design.read_parity, u_design.read_bank, u_design.read_markers});
      assert ({u_mutant.decode_valid, u_mutant.decode_issued, u_mutant.decode_parity, u_mutant.decode_bank, u_mutant.decode_markers}
              == {u_design.decode_valid, u_design.decode_issued, u_design.decode_parity, u_design.decode_bank, u_design.decode_markers});
      assert ({u_mutant.check_valid, u_mutant.check_good, u_mutant.check_parity, u_mutant.check_markers}
              == {u_design.check_valid, u_design.check_good, u_design.check_parity, u_design.check_markers});
      assert ({u_mutant.write_select, u_mutant.read_select, u_mutant.fill, u_mutant.credit_back, u_mutant.credits}
              == {u_design.write_select, u_design.read_select, u_design.fill, u_design.credit_back, u_design.credits});
      assert (!u_design.read_issued || mutant_read[u_design.read_bank] == design_read[u_design.read_bank]);
      assert (!u_design.decode_issued || mutant_capture[u_design.decode_bank] == design_capture[u_design.decode_bank]);
      assert (!u_design.table_capture || mutant_read[table_index[9]] == design_read[table_index[9]]);
      assert (!u_design.table_return || mutant_capture[table_index[9]] == design_capture[table_index[9]]);
      assert (!u_design.check_good || u_mutant.check_word == u_design.check_word);
      assert ($countones(u_design.read_select) == 1 && $countones(u_design.write_select) == 1);
      assert (!(u_design.table_active || u_design.table_capture || u_design.table_return) || req_history != 3'b000);
      for (int i = 0; i < 5; i++) begin
        assert (u_mutant.storage[i][ENTRY_BITS-1:41] == u_design.storage[i][ENTRY_BITS-1:41]
                || !(u_design.storage[i][41] || u_design.storage[i][20]));
        assert (u_mutant.storage[i][ENTRY_BITS-1:47] == u_design.storage[i][ENTRY_BITS-1:47]);
        assert (u_mutant.storage[i][41] == u_design.storage[i][41]);
        assert (u_mutant.storage[i][20] == u_design.storage[i][20]);
        assert (!u_design.storage[i][41] || u_mutant.storage[i][40:21] == u_design.storage[i][40:21]);
        assert (!u_design.storage[i][20] || u_mutant.storage[i][19:0] == u_design.storage[i][19:0]);
      end
      assert ({u_mutant_distributor.second, u_mutant_distributor.marker_total, u_mutant_distributor.tick_parity,
               u_mutant_distributor.marker_pending, u_mutant_distributor.entries_sent,
               u_mutant_distributor.credit_return}
              == {u_design_distributor.second, u_design_distributor.marker_total, u_design_distributor.tick_parity,
                  u_design_distributor.marker_pending, u_design_distributor.entries_sent,
                  u_design_distributor.credit_return});
      assert (u_mutant_distributor.credits == u_design_distributor.credits);
      assert (u_mutant_distributor.link_word == u_design_distributor.link_word);
    end
  end
`endif


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule
