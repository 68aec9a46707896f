// Top of Kasama-PCS with two ports, eight lane partitions and the common units.
module pcs_tgc (
  // PARTITION 0
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [49:0] rx_data0,
  output logic [49:0] tx_data0,
  output logic        tx_clk_out0,

  // PARTITION 1
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [49:0] rx_data1,
  output logic [49:0] tx_data1,
  output logic        tx_clk_out1,

  // PARTITION 2
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [49:0] rx_data2,
  output logic [49:0] tx_data2,
  output logic        tx_clk_out2,

  // PARTITION 3
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [49:0] rx_data3,
  output logic [49:0] tx_data3,
  output logic        tx_clk_out3,

  // PARTITION 4
  input  logic        rx_clk4,
  input  logic        rx_rst_n4,
  input  logic [49:0] rx_data4,
  output logic [49:0] tx_data4,
  output logic        tx_clk_out4,

  // PARTITION 5
  input  logic        rx_clk5,
  input  logic        rx_rst_n5,
  input  logic [49:0] rx_data5,
  output logic [49:0] tx_data5,
  output logic        tx_clk_out5,

  // PARTITION 6
  input  logic        rx_clk6,
  input  logic        rx_rst_n6,
  input  logic [49:0] rx_data6,
  output logic [49:0] tx_data6,
  output logic        tx_clk_out6,

  // PARTITION 7
  input  logic        rx_clk7,
  input  logic        rx_rst_n7,
  input  logic [49:0] rx_data7,
  output logic [49:0] tx_data7,
  output logic        tx_clk_out7,

  // CLOCKS, RESET AND REGISTER PORT
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_clk_root;
  logic             hclk_root;
  logic             tx_clk;
  logic             core_rst_n;
  logic             tx_rst_n;
  logic             tx_mid;

  logic             start;
  logic             start_write;
  logic [11:2]      start_addr;
  logic [31:0]      start_wdata;
  logic             done;
  logic             done_err;
  logic [31:0]      done_rdata;
  logic             req;
  logic             hclk_alive;
  logic             req_write;
  logic [11:2]      req_addr;
  logic [31:0]      req_wdata;
  logic             core_ack;
  logic             core_ready;
  logic             core_up;
  logic             cmd_valid;
  logic             cmd_write;
  logic [11:2]      cmd_addr;
  logic [31:0]      cmd_wdata;
  logic             busy;
  logic             resp_valid;
  logic             resp_err;
  logic [31:0]      resp_rdata;

  logic [47:0]      cycle_count;
  logic [1:0]       preg_req;
  logic [1:0]       preg_write;
  logic [1:0][4:0]  preg_addr;
  logic [1:0][31:0] preg_wdata;
  logic [1:0]       preg_ack;
  logic [1:0]       preg_err;
  logic [1:0][31:0] preg_rdata;
  logic [7:0]       cfg_req;
  logic [7:0]       cfg_write;
  logic [7:0][4:0]  cfg_addr;
  logic [7:0][31:0] cfg_wdata;
  logic [7:0]       cfg_ack;
  logic [7:0]       cfg_err;
  logic [7:0][31:0] cfg_rdata;

  logic [1:0][13:0] am_spacing;         // per port, to its four partitions
  logic [7:0]       rxq_valid;
  logic [7:0][63:0] rxq_payload;
  logic [7:0]       rxq_header_ok;
  logic [7:0][4:0]  rxq_lane;
  logic [7:0]       rxq_marker;
  logic [7:0]       rxq_pop;
  logic [7:0][65:0] txq_data;
  logic [7:0]       txq_valid;
  logic [7:0][4:0]  lane_locked;
  logic [7:0]       lane_overflow;
  logic [3:0]       unused_scan_in;

  // CLOCKS AND RESETS
  tgc_clocks u_clocks (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .core_clk_root (core_clk_root),
    .hclk_root     (hclk_root),
    .tx_clk        (tx_clk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .tx_mid        (tx_mid)
  );

  // AHB SLAVE
  ahb_slave u_ahb_slave (
    .hclk        (hclk_root),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .hwrite      (hwrite),
    .htrans      (htrans),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .start       (start),
    .start_write (start_write),
    .start_addr  (start_addr),
    .start_wdata (start_wdata),
    .done        (done),
    .done_err    (done_err),
    .done_rdata  (done_rdata)
  );

  // BRIDGE
  tgc_bridge_hclk u_bridge_hclk (
    .hclk        (hclk_root),
    .hresetn     (hresetn),
    .start       (start),
    .start_write (start_write),
    .start_addr  (start_addr),
    .start_wdata (start_wdata),
    .done        (done),
    .done_err    (done_err),
    .done_rdata  (done_rdata),
    .req         (req),
    .hclk_alive  (hclk_alive),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .core_ack    (core_ack),
    .core_ready  (core_ready),
    .core_up     (core_up),
    .core_err    (resp_err),
    .core_rdata  (resp_rdata)
  );

  tgc_bridge_core u_bridge_core (
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .req        (req),
    .hclk_alive (hclk_alive),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .core_ack   (core_ack),
    .core_ready (core_ready),
    .core_up    (core_up),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .busy       (busy),
    .resp_valid (resp_valid)
  );

  // REGISTER DECODER
  tgc_regs u_regs (
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .busy        (busy),
    .resp_valid  (resp_valid),
    .resp_err    (resp_err),
    .resp_rdata  (resp_rdata),
    .cycle_count (cycle_count),
    .preg_req    (preg_req),
    .preg_write  (preg_write),
    .preg_addr   (preg_addr),
    .preg_wdata  (preg_wdata),
    .preg_ack    (preg_ack),
    .preg_err    (preg_err),
    .preg_rdata  (preg_rdata),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata)
  );

  // PORTS
  // Port 0 serves partitions 0 to 3, port 1 partitions 4 to 7.
  pcs_port u_port0 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .tx_mid        (tx_mid),
    .cycle_count   (cycle_count),
    .am_spacing    (am_spacing[0]),
    .rxq_valid     (rxq_valid[3:0]),
    .rxq_payload   (rxq_payload[3:0]),
    .rxq_header_ok (rxq_header_ok[3:0]),
    .rxq_lane      (rxq_lane[3:0]),
    .rxq_marker    (rxq_marker[3:0]),
    .rxq_pop       (rxq_pop[3:0]),
    .txq_data      (txq_data[3:0]),
    .txq_valid     (txq_valid[3:0]),
    .lane_locked   (lane_locked[3:0]),
    .lane_overflow (lane_overflow[3:0]),
    .preg_req      (preg_req[0]),
    .preg_write    (preg_write[0]),
    .preg_addr     (preg_addr[0]),
    .preg_wdata    (preg_wdata[0]),
    .preg_ack      (preg_ack[0]),
    .preg_err      (preg_err[0]),
    .preg_rdata    (preg_rdata[0])
  );

  pcs_port u_port1 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .tx_mid        (tx_mid),
    .cycle_count   (cycle_count),
    .am_spacing    (am_spacing[1]),
    .rxq_valid     (rxq_valid[7:4]),
    .rxq_payload   (rxq_payload[7:4]),
    .rxq_header_ok (rxq_header_ok[7:4]),
    .rxq_lane      (rxq_lane[7:4]),
    .rxq_marker    (rxq_marker[7:4]),
    .rxq_pop       (rxq_pop[7:4]),
    .txq_data      (txq_data[7:4]),
    .txq_valid     (txq_valid[7:4]),
    .lane_locked   (lane_locked[7:4]),
    .lane_overflow (lane_overflow[7:4]),
    .preg_req      (preg_req[1]),
    .preg_write    (preg_write[1]),
    .preg_addr     (preg_addr[1]),
    .preg_wdata    (preg_wdata[1]),
    .preg_ack      (preg_ack[1]),
    .preg_err      (preg_err[1]),
    .preg_rdata    (preg_rdata[1])
  );

  // LANE PARTITIONS
  pcs_lane u_lane0 (
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .tx_data        (tx_data0),
    .tx_clk_out     (tx_clk_out0),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_am_spacing (am_spacing[0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_err        (cfg_err[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .rxq_valid      (rxq_valid[0]),
    .rxq_payload    (rxq_payload[0]),
    .rxq_header_ok  (rxq_header_ok[0]),
    .rxq_lane       (rxq_lane[0]),
    .rxq_marker     (rxq_marker[0]),
    .rxq_pop        (rxq_pop[0]),
    .txq_data       (txq_data[0]),
    .txq_valid      (txq_valid[0]),
    .lane_locked    (lane_locked[0]),
    .lane_overflow  (lane_overflow[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  pcs_lane u_lane1 (
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .tx_data        (tx_data1),
    .tx_clk_out     (tx_clk_out1),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_am_spacing (am_spacing[0]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_err        (cfg_err[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .rxq_valid      (rxq_valid[1]),
    .rxq_payload    (rxq_payload[1]),
    .rxq_header_ok  (rxq_header_ok[1]),
    .rxq_lane       (rxq_lane[1]),
    .rxq_marker     (rxq_marker[1]),
    .rxq_pop        (rxq_pop[1]),
    .txq_data       (txq_data[1]),
    .txq_valid      (txq_valid[1]),
    .lane_locked    (lane_locked[1]),
    .lane_overflow  (lane_overflow[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  pcs_lane u_lane2 (
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .tx_data        (tx_data2),
    .tx_clk_out     (tx_clk_out2),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_am_spacing (am_spacing[0]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_err        (cfg_err[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .rxq_valid      (rxq_valid[2]),
    .rxq_payload    (rxq_payload[2]),
    .rxq_header_ok  (rxq_header_ok[2]),
    .rxq_lane       (rxq_lane[2]),
    .rxq_marker     (rxq_marker[2]),
    .rxq_pop        (rxq_pop[2]),
    .txq_data       (txq_data[2]),
    .txq_valid      (txq_valid[2]),
    .lane_locked    (lane_locked[2]),
    .lane_overflow  (lane_overflow[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  pcs_lane u_lane3 (
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .tx_data        (tx_data3),
    .tx_clk_out     (tx_clk_out3),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_am_spacing (am_spacing[0]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_err        (cfg_err[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .rxq_valid      (rxq_valid[3]),
    .rxq_payload    (rxq_payload[3]),
    .rxq_header_ok  (rxq_header_ok[3]),
    .rxq_lane       (rxq_lane[3]),
    .rxq_marker     (rxq_marker[3]),
    .rxq_pop        (rxq_pop[3]),
    .txq_data       (txq_data[3]),
    .txq_valid      (txq_valid[3]),
    .lane_locked    (lane_locked[3]),
    .lane_overflow  (lane_overflow[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  pcs_lane u_lane4 (
    .rx_clk         (rx_clk4),
    .rx_rst_n       (rx_rst_n4),
    .rx_data        (rx_data4),
    .tx_data        (tx_data4),
    .tx_clk_out     (tx_clk_out4),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[4]),
    .cfg_write      (cfg_write[4]),
    .cfg_addr       (cfg_addr[4]),
    .cfg_wdata      (cfg_wdata[4]),
    .cfg_am_spacing (am_spacing[1]),
    .cfg_ack        (cfg_ack[4]),
    .cfg_err        (cfg_err[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .rxq_valid      (rxq_valid[4]),
    .rxq_payload    (rxq_payload[4]),
    .rxq_header_ok  (rxq_header_ok[4]),
    .rxq_lane       (rxq_lane[4]),
    .rxq_marker     (rxq_marker[4]),
    .rxq_pop        (rxq_pop[4]),
    .txq_data       (txq_data[4]),
    .txq_valid      (txq_valid[4]),
    .lane_locked    (lane_locked[4]),
    .lane_overflow  (lane_overflow[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  pcs_lane u_lane5 (
    .rx_clk         (rx_clk5),
    .rx_rst_n       (rx_rst_n5),
    .rx_data        (rx_data5),
    .tx_data        (tx_data5),
    .tx_clk_out     (tx_clk_out5),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[5]),
    .cfg_write      (cfg_write[5]),
    .cfg_addr       (cfg_addr[5]),
    .cfg_wdata      (cfg_wdata[5]),
    .cfg_am_spacing (am_spacing[1]),
    .cfg_ack        (cfg_ack[5]),
    .cfg_err        (cfg_err[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .rxq_valid      (rxq_valid[5]),
    .rxq_payload    (rxq_payload[5]),
    .rxq_header_ok  (rxq_header_ok[5]),
    .rxq_lane       (rxq_lane[5]),
    .rxq_marker     (rxq_marker[5]),
    .rxq_pop        (rxq_pop[5]),
    .txq_data       (txq_data[5]),
    .txq_valid      (txq_valid[5]),
    .lane_locked    (lane_locked[5]),
    .lane_overflow  (lane_overflow[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  pcs_lane u_lane6 (
    .rx_clk         (rx_clk6),
    .rx_rst_n       (rx_rst_n6),
    .rx_data        (rx_data6),
    .tx_data        (tx_data6),
    .tx_clk_out     (tx_clk_out6),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[6]),
    .cfg_write      (cfg_write[6]),
    .cfg_addr       (cfg_addr[6]),
    .cfg_wdata      (cfg_wdata[6]),
    .cfg_am_spacing (am_spacing[1]),
    .cfg_ack        (cfg_ack[6]),
    .cfg_err        (cfg_err[6]),
    .cfg_rdata      (cfg_rdata[6]),
    .rxq_valid      (rxq_valid[6]),
    .rxq_payload    (rxq_payload[6]),
    .rxq_header_ok  (rxq_header_ok[6]),
    .rxq_lane       (rxq_lane[6]),
    .rxq_marker     (rxq_marker[6]),
    .rxq_pop        (rxq_pop[6]),
    .txq_data       (txq_data[6]),
    .txq_valid      (txq_valid[6]),
    .lane_locked    (lane_locked[6]),
    .lane_overflow  (lane_overflow[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  pcs_lane u_lane7 (
    .rx_clk         (rx_clk7),
    .rx_rst_n       (rx_rst_n7),
    .rx_data        (rx_data7),
    .tx_data        (tx_data7),
    .tx_clk_out     (tx_clk_out7),
    .core_clk       (core_clk_root),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req[7]),
    .cfg_write      (cfg_write[7]),
    .cfg_addr       (cfg_addr[7]),
    .cfg_wdata      (cfg_wdata[7]),
    .cfg_am_spacing (am_spacing[1]),
    .cfg_ack        (cfg_ack[7]),
    .cfg_err        (cfg_err[7]),
    .cfg_rdata      (cfg_rdata[7]),
    .rxq_valid      (rxq_valid[7]),
    .rxq_payload    (rxq_payload[7]),
    .rxq_header_ok  (rxq_header_ok[7]),
    .rxq_lane       (rxq_lane[7]),
    .rxq_marker     (rxq_marker[7]),
    .rxq_pop        (rxq_pop[7]),
    .txq_data       (txq_data[7]),
    .txq_valid      (txq_valid[7]),
    .lane_locked    (lane_locked[7]),
    .lane_overflow  (lane_overflow[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // TOP SCAN CHAINS
  // Chains 16 to 19 are stitched in the flow.
  assign scan_out[19:16] = '0;
  assign unused_scan_in  = scan_in[19:16];

endmodule
