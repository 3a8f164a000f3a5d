module ingress_arbiter
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            up_valid,
  input  logic [4*UP_WIDTH-1:0] up_data,
  output logic [3:0]            up_credit,

  output logic                  item_valid,
  input  logic                  item_ready,
  output logic                  item_marker,
  output logic                  item_spike_valid,
  output logic                  item_parity,
  output logic [1:0]            item_quadrant,
  output logic [1:0]            item_core,
  output logic [15:0]           item_spike
);

  localparam int POINTER_BITS = $clog2(UP_CREDITS);
  localparam int FILL_BITS = $clog2(UP_CREDITS + 1);

  logic [3:0]              link_valid;
  logic [3:0][UP_WIDTH-1:0] link_data;

  logic [UP_WIDTH-1:0]     storage [4][UP_CREDITS];
  logic [POINTER_BITS-1:0] write_pointer [4];
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [FILL_BITS-1:0]    fill [4];

  logic [3:0]              occupied;
  logic [1:0]              last_grant;
  logic [1:0]              grant;
  logic                    load;
  logic [3:0]              pop;
  logic [UP_WIDTH-1:0]     head;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= up_valid;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_pin
    logic data_load;
    logic data_clk;

    assign data_load = up_valid[q];

    clock_gate u_data_gate (
      .clk(clk),
      .enable(data_load),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      link_data[q] <= up_data[q*UP_WIDTH +: UP_WIDTH];
    end
  end

  // unit branch
  // The branch opens on registered state alone: a word at a pin register, a
  // FIFO not empty, an item on the output or a credit on its way back.
  logic unit_active;
  logic unit_clk;

  assign unit_active = (|link_valid) | (|occupied) | item_valid | (|up_credit);

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // input fifos, kept from overflow by the uplink credits
  for (genvar q = 0; q < 4; q++) begin : g_link
    for (genvar entry = 0; entry < UP_CREDITS; entry++) begin : g_entry
      logic entry_clock;

      clock_gate u_gate (
        .clk(unit_clk),
        .enable(link_valid[q] && write_pointer[q] == POINTER_BITS'(entry)),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      logic [UP_WIDTH-1:0] value;

      always_ff @(posedge entry_clock) begin
        value <= link_data[q];
      end

      assign storage[q][entry] = value;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        write_pointer[q] <= '0;
        read_pointer[q] <= '0;
        fill[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (link_valid[q]) begin
          write_pointer[q] <= write_pointer[q] == POINTER_BITS'(UP_CREDITS - 1) ? '0 : write_pointer[q] + 1'b1;
        end
        if (pop[q]) begin
          read_pointer[q] <= read_pointer[q] == POINTER_BITS'(UP_CREDITS - 1) ? '0 : read_pointer[q] + 1'b1;
        end
        fill[q] <= fill[q] + FILL_BITS'(link_valid[q]) - FILL_BITS'(pop[q]);
      end
    end
  end

  // round robin, starting after the last link served
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      occupied[q] = fill[q] != '0;
    end
    grant = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (occupied[2'(last_grant + 2'(step))]) begin
        grant = 2'(last_grant + 2'(step));
      end
    end
  end

  assign load = |occupied && (!item_valid || item_ready);
  assign head = storage[grant][read_pointer[grant]];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pop[q] = load && grant == 2'(q);
    end
  end

  // output register and credit return
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      up_credit <= '0;
    end else begin
      if (!item_valid || item_ready) begin
        item_valid <= |occupied;
      end
      up_credit <= pop;
    end
  end

  logic item_load;
  logic item_clk;

  assign item_load = load;

  clock_gate u_item_gate (
    .clk(unit_clk),
    .enable(item_load),
    .scan_en(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_marker <= 1'b0;
      item_spike_valid <= 1'b0;
      item_parity <= 1'b0;
      last_grant <= '0;
    end else begin
      item_marker <= head[20];
      item_spike_valid <= head[19];
      item_parity <= head[18];
      last_grant <= grant;
    end
  end

  always_ff @(posedge item_clk) begin
    item_quadrant <= grant;
    item_core <= head[17:16];
    item_spike <= head[15:0];
  end

endmodule
