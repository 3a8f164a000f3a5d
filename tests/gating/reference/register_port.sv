module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,

  output logic        source_req,
  output logic        source_write,
  output logic [9:0]  source_index,
  output logic [31:0] source_wdata,
  input  logic        source_done,
  input  logic [31:0] source_rdata,

  output logic        fanout_req,
  output logic        fanout_write,
  output logic [9:0]  fanout_index,
  output logic [63:0] fanout_wdata,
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

  localparam logic [31:0] ID_VALUE = 32'h5352_0002;
  localparam int COUNTERS = 11;

  logic        request;
  logic        request_sync;
  logic        ack_sync;
  logic        access_busy;
  logic        access_done;
  logic        busy_sync;
  logic        done_sync;
  logic [1:0]  settle;
  logic        idle;
  logic        accept;
  logic        release_request;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_data;

  // reg_clk side
  assign release_request = request & reg_ack & ~reg_req;

  // Just after the request falls the state crossing may still show an idle
  // clk side that has yet to see the request, so the port ignores it for two
  // edges.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settle <= 2'b00;
    end else if (release_request) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], 1'b0};
    end
  end

  assign idle = ~settle[1] & ~busy_sync & ~done_sync;
  assign accept = reg_req & ~request & ~reg_ack & idle;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (release_request) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (request && done_sync) begin
      reg_ack <= 1'b1;
    end else if (!request && idle) begin
      reg_ack <= 1'b0;
    end
  end

  // held for the clk side, so never reset
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request && done_sync && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

  // crossings
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // The clk side starts only while it sees reg_ack low, so that a request that
  // the host still holds after a core reset is not carried out again once it
  // has been acknowledged. reg_ack falls three reg_clk edges after request, so
  // a low reg_ack is never seen together with the request before it. In a
  // register-port reset both fall at once, but the clk side is then still busy
  // with that request.
  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reg_ack),
    .q(ack_sync)
  );

  // Busy and done step as a Gray code (00, 01, 11, 10) for a clean sample. The
  // synchronizer is kept out of reg_rst_n, so that it shows the real clk state,
  // not a false idle, from the edge that the reset ends.
  sync_2ff #(
    .WIDTH(2)
  ) u_state_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d({access_done, access_busy}),
    .q({done_sync, busy_sync})
  );

  // clk side
  logic        start;
  logic        execute;
  logic        table_wait;
  logic        finish;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  logic [3:0]  restart_delay;

  // After a core reset the port waits 12 cycles before it takes the request
  // again. A done level from before the reset can still raise reg_ack up to two
  // reg_clk periods after the reset takes effect, and the wait covers that and
  // the acknowledge's crossing, so such an access is seen as acknowledged and
  // read data that reg_clk may still be sampling is not replaced under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delay <= 4'd12;
    end else if (restart_delay != 4'd0) begin
      restart_delay <= restart_delay - 4'd1;
    end
  end

  assign start = request_sync & ~ack_sync & ~access_busy & ~access_done & (restart_delay == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (start) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // address decode
  logic       source_hit;
  logic       fanout_hit;
  logic       fanout_high;
  logic       register_hit;
  logic [4:0] register_index;
  logic       source_access;
  logic       fanout_access;
  logic       stage_write;
  logic       register_write;
  logic       table_write;

  assign source_hit = access_addr[15:10] == 6'b000000;
  assign fanout_hit = access_addr[15:11] == 5'b00001;
  assign fanout_high = access_addr[0];
  assign register_hit = access_addr[15:5] == 11'h080;
  assign register_index = access_addr[4:0];

  assign source_access = execute & source_hit;
  assign fanout_access = execute & fanout_hit & (fanout_high | ~access_write);
  assign stage_write = execute & fanout_hit & ~fanout_high & access_write;
  assign register_write = execute & register_hit & access_write;
  assign table_write = (source_access | fanout_access) & access_write;

  // access sequence
  assign finish = (execute & ~source_access & ~fanout_access) | (table_wait & (source_done | fanout_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      execute <= start;
      table_wait <= (table_wait & ~source_done & ~fanout_done) | source_access | fanout_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
    end else if (start) begin
      access_busy <= 1'b1;
    end else if (access_done && !request_sync) begin
      access_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else if (finish) begin
      access_done <= 1'b1;
    end else if (!access_busy) begin
      access_done <= 1'b0;
    end
  end

  // injection
  logic        inject_a_enable;
  logic [5:0]  inject_a_index;
  logic        inject_b_enable;
  logic [5:0]  inject_b_index;
  logic [63:0] inject_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_a_enable <= 1'b0;
      inject_a_index <= '0;
      inject_b_enable <= 1'b0;
      inject_b_index <= '0;
    end else if (register_write && register_index == 5'h02) begin
      inject_a_enable <= access_wdata[6];
      inject_a_index <= access_wdata[5:0];
      inject_b_enable <= access_wdata[14];
      inject_b_index <= access_wdata[13:8];
    end else if (table_write) begin
      inject_a_enable <= 1'b0;
      inject_a_index <= '0;
      inject_b_enable <= 1'b0;
      inject_b_index <= '0;
    end
  end

  assign inject_mask = ({63'd0, inject_a_enable} << inject_a_index) | ({63'd0, inject_b_enable} << inject_b_index);

  // The staged low word is kept through a core reset, so that an odd write
  // carried out again after that reset still finds the word the host staged.
  logic [31:0] staged_low;

  always_ff @(posedge clk) begin
    if (stage_write) begin
      staged_low <= access_wdata;
    end
  end

  // table ports
  logic [31:0] source_encoded;
  logic [63:0] fanout_encoded;

  secded_encode_32 u_source_encode (
    .data(access_wdata[25:0]),
    .codeword(source_encoded)
  );

  secded_encode_64 u_fanout_encode (
    .data({access_wdata[24:0], staged_low}),
    .codeword(fanout_encoded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_req <= 1'b0;
      fanout_req <= 1'b0;
    end else begin
      source_req <= source_access;
      fanout_req <= fanout_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_write <= 1'b0;
      source_index <= '0;
      source_wdata <= '0;
    end else if (source_access) begin
      source_write <= access_write;
      source_index <= access_addr[9:0];
      source_wdata <= source_encoded ^ inject_mask[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fanout_write <= 1'b0;
      fanout_index <= '0;
      fanout_wdata <= '0;
    end else if (fanout_access) begin
      fanout_write <= access_write;
      fanout_index <= access_addr[10:1];
      fanout_wdata <= fanout_encoded ^ inject_mask;
    end
  end

  // status pulses, registered where they arrive
  logic [11:0] status_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pulse <= '0;
    end else begin
      status_pulse <= {pool_overflow, delay_drops, fanout_uncorrectable, fanout_corrected, range_drop, source_uncorrectable, source_corrected, spike_drop};
    end
  end

  // counters, 0x1004 to 0x100A and 0x100C to 0x100F
  logic [15:0] counter [COUNTERS];
  logic [1:0]  counter_step [COUNTERS];

  assign counter_step[0] = {1'b0, status_pulse[0]};
  assign counter_step[1] = {1'b0, status_pulse[1]};
  assign counter_step[2] = {1'b0, status_pulse[2]};
  assign counter_step[3] = {1'b0, status_pulse[3]};
  assign counter_step[4] = {1'b0, status_pulse[4]};
  assign counter_step[5] = {1'b0, status_pulse[5]};
  assign counter_step[6] = status_pulse[7:6];
  assign counter_step[7] = {1'b0, status_pulse[8]};
  assign counter_step[8] = {1'b0, status_pulse[9]};
  assign counter_step[9] = {1'b0, status_pulse[10]};
  assign counter_step[10] = {1'b0, status_pulse[11]};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    localparam logic [4:0] ADDRESS = (i < 7) ? 5'(4 + i) : 5'(5 + i);

    logic [16:0] sum;

    assign sum = {1'b0, counter[i]} + {15'd0, counter_step[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (register_write && register_index == ADDRESS) begin
        counter[i] <= '0;
      end else if (sum[16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= sum[15:0];
      end
    end
  end

  // performance snapshot
  logic [31:0] cycle_count;
  logic [31:0] perf_entries;
  logic [31:0] perf_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_entries <= '0;
      perf_cycles <= '0;
    end else if (register_write && register_index == 5'h10) begin
      perf_entries <= entry_count;
      perf_cycles <= cycle_count;
    end
  end

  // read data
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (register_index)
      5'h00: register_value = ID_VALUE;
      5'h01: register_value = 32'(router_pkg::SLOT_COUNT);
      5'h02: register_value = {17'd0, inject_b_enable, inject_b_index, 1'b0, inject_a_enable, inject_a_index};
      5'h03: register_value = tick_count;
      5'h04: register_value = {16'd0, counter[0]};
      5'h05: register_value = {16'd0, counter[1]};
      5'h06: register_value = {16'd0, counter[2]};
      5'h07: register_value = {16'd0, counter[3]};
      5'h08: register_value = {16'd0, counter[4]};
      5'h09: register_value = {16'd0, counter[5]};
      5'h0A: register_value = {16'd0, counter[6]};
      5'h0C: register_value = {16'd0, counter[7]};
      5'h0D: register_value = {16'd0, counter[8]};
      5'h0E: register_value = {16'd0, counter[9]};
      5'h0F: register_value = {16'd0, counter[10]};
      5'h11: register_value = perf_entries;
      5'h12: register_value = perf_cycles;
      default: register_value = '0;
    endcase
  end

  // kept through a core reset, so that reg_clk can still sample it
  always_ff @(posedge clk) begin
    if (finish) begin
      if (access_write) begin
        read_data <= '0;
      end else if (execute) begin
        read_data <= register_hit ? register_value : '0;
      end else if (source_done) begin
        read_data <= source_rdata;
      end else begin
        read_data <= fanout_high ? fanout_rdata[63:32] : fanout_rdata[31:0];
      end
    end
  end

endmodule
