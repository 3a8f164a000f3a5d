module spike_router(clk, scan_en);
  input clk;
  input scan_en;
  wire \u_fanout_lookup.check_word[42] ;
  wire \u_fanout_lookup.check_word[43] ;
  wire \u_fanout_lookup.delay_drops[0] ;
  wire \u_fanout_lookup.storage[0][42] ;
  wire \u_register_port.read_data[0] ;
  wire \u_register_port.read_data[1] ;
  wire \u_register_port.source_write ;
  wire \u_source_lookup.table_active ;
  wire _00312_;
  wire _00365_;
  wire _00564_;
  wire _00568_;
  wire _01006_;
  wire _01076_;
  wire _03303_;
  wire _03706_;
  wire _03708_;
  wire _06561_;
  wire _07354_;
  sg13g2_dfrbpq_1 \u_fanout_lookup.check_word_42$_DFF_P_  (
    .Q(\u_fanout_lookup.check_word[42] ),
    .CLK(clk),
    .D(_03706_),
    .RESET_B(_07354_)
  );
  sg13g2_nand2_1 _07376_ (
    .Y(_00365_),
    .A(\u_source_lookup.table_active ),
    .B(\u_register_port.source_write )
  );
  sg13g2_dfrbpq_1 \u_fanout_lookup.check_word[43]$_DFF_P_  (
    .Q(\u_fanout_lookup.check_word[43] ),
    .CLK(clk),
    .D(_03708_),
    .RESET_B(_07354_)
  );
  sg13g2_dfrbpq_1 \u_fanout_lookup.delay_drops[0]$_DFF_PP0_  (
    .Q(\u_fanout_lookup.delay_drops[0] ),
    .CLK(clk),
    .D(_03303_),
    .RESET_B(_00564_)
  );
  sg13g2_dfrbpq_1 \u_fanout_lookup.storage[0][42]$_DFFE_PP_  (
    .Q(\u_fanout_lookup.storage[0][42] ),
    .CLK(clk),
    .D(_06561_),
    .RESET_B(_07354_)
  );
  sg13g2_dfrbpq_1 \u_register_port.read_data[0]$_DFFE_PP_  (
    .Q(\u_register_port.read_data[0] ),
    .CLK(clk),
    .D(_01006_),
    .RESET_B(_07354_)
  );
  sg13g2_dfrbpq_1 \u_register_port.read_data[1]$_DFFE_PP_  (
    .Q(\u_register_port.read_data[1] ),
    .CLK(clk),
    .D(_01076_),
    .RESET_B(_07354_)
  );
  sg13g2_slgcp_1 \u_ingress_arbiter.g_link[0].g_entry[7].u_gate.u_cell  (
    .GCLK(_00312_),
    .CLK(clk),
    .GATE(_00568_),
    .SCE(scan_en)
  );
endmodule
