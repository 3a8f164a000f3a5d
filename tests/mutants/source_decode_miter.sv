// The top's source lookup and row sequencer, once as designed and once with
// the mutant's decoder, on the same inputs and the same table words. Every
// output of the pair must agree in every cycle: the rows to the fan-out
// lookup, and what the lookup gives the ingress and the register port.
module source_decode_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        item_valid,
  input  logic        item_marker,
  input  logic        item_spike_valid,
  input  logic        item_parity,
  input  logic [1:0]  item_quadrant,
  input  logic [1:0]  item_core,
  input  logic [15:0] item_spike,
  input  logic        row_ready,
  input  logic        table_req,
  input  logic        table_write,
  input  logic [9:0]  table_index,
  input  logic [31:0] table_wdata
);

  logic       design_item_ready;
  logic       design_source_valid;
  logic       design_source_ready;
  logic       design_source_marker;
  logic       design_source_rows_valid;
  logic       design_source_parity;
  logic [9:0] design_source_pointer;
  logic [9:0] design_source_count;
  logic       design_table_done;
  logic [31:0] design_table_rdata;
  logic       design_spike_drop;
  logic       design_corrected;
  logic       design_uncorrectable;
  logic       design_range_drop;
  logic       design_row_valid;
  logic       design_row_read;
  logic [9:0] design_row_index;
  logic       design_row_parity;
  logic [2:0] design_row_markers;

  logic       mutant_item_ready;
  logic       mutant_source_valid;
  logic       mutant_source_ready;
  logic       mutant_source_marker;
  logic       mutant_source_rows_valid;
  logic       mutant_source_parity;
  logic [9:0] mutant_source_pointer;
  logic [9:0] mutant_source_count;
  logic       mutant_table_done;
  logic [31:0] mutant_table_rdata;
  logic       mutant_spike_drop;
  logic       mutant_corrected;
  logic       mutant_uncorrectable;
  logic       mutant_range_drop;
  logic       mutant_row_valid;
  logic       mutant_row_read;
  logic [9:0] mutant_row_index;
  logic       mutant_row_parity;
  logic [2:0] mutant_row_markers;

  source_lookup u_design (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .item_valid(item_valid),
    .item_ready(design_item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike),
    .source_valid(design_source_valid),
    .source_ready(design_source_ready),
    .source_marker(design_source_marker),
    .source_rows_valid(design_source_rows_valid),
    .source_parity(design_source_parity),
    .source_pointer(design_source_pointer),
    .source_count(design_source_count),
    .table_req(table_req),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(design_table_done),
    .table_rdata(design_table_rdata),
    .spike_drop(design_spike_drop),
    .corrected(design_corrected),
    .uncorrectable(design_uncorrectable),
    .range_drop(design_range_drop)
  );

  row_sequencer u_design_sequencer (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .source_valid(design_source_valid),
    .source_ready(design_source_ready),
    .source_marker(design_source_marker),
    .source_rows_valid(design_source_rows_valid),
    .source_parity(design_source_parity),
    .source_pointer(design_source_pointer),
    .source_count(design_source_count),
    .row_valid(design_row_valid),
    .row_ready(row_ready),
    .row_read(design_row_read),
    .row_index(design_row_index),
    .row_parity(design_row_parity),
    .row_markers(design_row_markers)
  );

  source_lookup_mutant u_mutant (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .item_valid(item_valid),
    .item_ready(mutant_item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike),
    .source_valid(mutant_source_valid),
    .source_ready(mutant_source_ready),
    .source_marker(mutant_source_marker),
    .source_rows_valid(mutant_source_rows_valid),
    .source_parity(mutant_source_parity),
    .source_pointer(mutant_source_pointer),
    .source_count(mutant_source_count),
    .table_req(table_req),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(mutant_table_done),
    .table_rdata(mutant_table_rdata),
    .spike_drop(mutant_spike_drop),
    .corrected(mutant_corrected),
    .uncorrectable(mutant_uncorrectable),
    .range_drop(mutant_range_drop)
  );

  row_sequencer u_mutant_sequencer (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .source_valid(mutant_source_valid),
    .source_ready(mutant_source_ready),
    .source_marker(mutant_source_marker),
    .source_rows_valid(mutant_source_rows_valid),
    .source_parity(mutant_source_parity),
    .source_pointer(mutant_source_pointer),
    .source_count(mutant_source_count),
    .row_valid(mutant_row_valid),
    .row_ready(row_ready),
    .row_read(mutant_row_read),
    .row_index(mutant_row_index),
    .row_parity(mutant_row_parity),
    .row_markers(mutant_row_markers)
  );

  // start in reset, both copies alike
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_design.capture_0 == u_mutant.capture_0 && u_design.capture_1 == u_mutant.capture_1);
      assume (u_design.capture_0_load == u_mutant.capture_0_load && u_design.capture_1_load == u_mutant.capture_1_load);
      assume (u_design.read_data_0 == u_mutant.read_data_0 && u_design.read_data_1 == u_mutant.read_data_1);
      assume (u_design.table_rdata == u_mutant.table_rdata);
      assume (u_design.range_pointer == u_mutant.range_pointer && u_design.range_count == u_mutant.range_count);
      assume (u_design.storage == u_mutant.storage);
      assume (u_design_sequencer.storage == u_mutant_sequencer.storage);
    end
    assume (u_design.u_table_0.u_macro.stored == u_mutant.u_table_0.u_macro.stored);
    assume (u_design.u_table_1.u_macro.stored == u_mutant.u_table_1.u_macro.stored);
  end

  // every output of the pair
  always_comb begin
    if (!first) begin
      assert (mutant_item_ready == design_item_ready);
      assert (mutant_table_done == design_table_done);
      assert (mutant_table_rdata == design_table_rdata);
      assert (mutant_spike_drop == design_spike_drop);
      assert (mutant_corrected == design_corrected);
      assert (mutant_uncorrectable == design_uncorrectable);
      assert (mutant_range_drop == design_range_drop);
      assert (mutant_row_valid == design_row_valid);
      assert (mutant_row_read == design_row_read);
      assert (mutant_row_index == design_row_index);
      assert (mutant_row_parity == design_row_parity);
      assert (mutant_row_markers == design_row_markers);
    end
  end

  // A run that looks for a trace at the outputs alone leaves out the lemmas.
`ifndef PORTS_ONLY
  // Lemmas for the induction: the decoded word, and the pointer and count
  // behind it, may differ only where the word was found uncorrectable, and
  // then no row is stored from them.
  always_comb begin
    if (!first) begin
      assert (u_mutant.capture_0 == u_design.capture_0 && u_mutant.capture_1 == u_design.capture_1);
      assert (u_mutant.capture_0_load == u_design.capture_0_load && u_mutant.capture_1_load == u_design.capture_1_load);
      // a stage's flags are reloaded as it empties, so none is left set
      assert (!u_design.read_issued || u_design.read_valid);
      assert (!u_design.decode_issued || u_design.decode_valid);
      assert (!u_design.range_rows || u_design.range_valid);
      assert (u_mutant.read_data_0 == u_design.read_data_0 && u_mutant.read_data_1 == u_design.read_data_1);
      assert (u_mutant.table_rdata == u_design.table_rdata);
      assert ({u_mutant.table_active, u_mutant.table_capture, u_mutant.table_return, u_mutant.credits}
              == {u_design.table_active, u_design.table_capture, u_design.table_return, u_design.credits});
      assert ({u_mutant.read_valid, u_mutant.read_issued, u_mutant.read_marker, u_mutant.read_parity, u_mutant.read_bank}
              == {u_design.read_valid, u_design.read_issued, u_design.read_marker, u_design.read_parity, u_design.read_bank});
      assert ({u_mutant.decode_valid, u_mutant.decode_issued, u_mutant.decode_marker, u_mutant.decode_parity, u_mutant.decode_bank}
              == {u_design.decode_valid, u_design.decode_issued, u_design.decode_marker, u_design.decode_parity, u_design.decode_bank});
      assert ({u_mutant.range_valid, u_mutant.range_rows, u_mutant.range_marker, u_mutant.range_parity}
              == {u_design.range_valid, u_design.range_rows, u_design.range_marker, u_design.range_parity});
      assert (!u_design.range_rows || {u_mutant.range_pointer, u_mutant.range_count}
              == {u_design.range_pointer, u_design.range_count});
      assert ({u_mutant.write_select, u_mutant.read_select, u_mutant.fill, u_mutant.credit_back}
              == {u_design.write_select, u_design.read_select, u_design.fill, u_design.credit_back});
      assert ($countones(u_design.read_select) == 1 && $countones(u_design.write_select) == 1);
      for (int i = 0; i < 5; i++) begin
        assert (u_mutant.storage[i][22:20] == u_design.storage[i][22:20]);
        assert (!u_design.storage[i][21] || u_mutant.storage[i][19:0] == u_design.storage[i][19:0]);
      end
      assert ({u_mutant_sequencer.write_pointer, u_mutant_sequencer.read_pointer, u_mutant_sequencer.fill,
               u_mutant_sequencer.carry}
              == {u_design_sequencer.write_pointer, u_design_sequencer.read_pointer, u_design_sequencer.fill,
                  u_design_sequencer.carry});
      assert ({u_mutant_sequencer.current_valid, u_mutant_sequencer.current_row, u_mutant_sequencer.current_left,
               u_mutant_sequencer.current_parity}
              == {u_design_sequencer.current_valid, u_design_sequencer.current_row, u_design_sequencer.current_left,
                  u_design_sequencer.current_parity});
      assert (u_mutant_sequencer.storage == u_design_sequencer.storage);
    end
  end
`endif


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule
