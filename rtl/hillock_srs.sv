// Top of the Hillock-SRS egress scheduler, with the spine, its registers and four calendar partitions.
module hillock_srs
  import srs_pkg::*;
#(
  localparam int PARTITIONS = PORTS / LOCAL_PORTS,
  localparam int LOCAL_W = $clog2(LOCAL_PORTS),
  localparam int GROUPS = 4,
  localparam int CHAINS = 8 * (PARTITIONS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic [1:0]            ing_valid,
  input  logic [DESC_W-1:0]     ing_desc0,
  input  logic [DESC_W-1:0]     ing_desc1,
  output logic                  ing_ready,
  output logic [PORTS-1:0]      ing_port_hold,
  output logic [PORTS-1:0]      ing_port_hold_long,
  output logic [TAG_W-1:0]      ing_long_limit,

  input  logic [1:0]            deq_req_valid,
  input  logic [PORT_W-1:0]     deq_req_port0,
  input  logic [PORT_W-1:0]     deq_req_port1,
  output logic                  deq_ready,
  output logic [1:0]            deq_rsp_valid,
  output logic [1:0]            deq_rsp_empty,
  output logic [WORD_W-1:0]     deq_rsp_word0,
  output logic [WORD_W-1:0]     deq_rsp_word1,
  output logic [PORTS-1:0]      deq_nonempty,
  output logic [PORTS-1:0]      deq_backlog,

  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic                  hready,
  input  logic [31:0]           hwdata,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  input  logic                  test_mode,
  input  logic                  scan_clk0,
  input  logic                  scan_clk1,
  input  logic                  scan_clk2,
  input  logic                  scan_clk3,
  input  logic [GROUPS-1:0]     scan_en,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // CLOCK ROOT
  logic [GROUPS-1:0]     scan_clk;
  logic [GROUPS-1:0]     group_clk;
  logic                  fabric_clk;
  logic [PARTITIONS-1:0] part_clk;

  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar k = 0; k < GROUPS; k++) begin : g_group_mux
    srs_clock_mux u_mux (
      .clk_func     (clk),
      .clk_shift    (scan_clk[k]),
      .select_shift (test_mode),
      .clk_out      (group_clk[k])
    );
  end

  srs_clock_mux u_fabric_mux (
    .clk_func     (hclk),
    .clk_shift    (scan_clk3),
    .select_shift (test_mode),
    .clk_out      (fabric_clk)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_mux
    srs_clock_mux u_mux (
      .clk_func     (clk),
      .clk_shift    (scan_clk[p]),
      .select_shift (test_mode),
      .clk_out      (part_clk[p])
    );
  end

  // RESETS
  logic                  core_rst_sync_n;
  logic                  fabric_rst_n;
  logic [GROUPS-1:0]     group_rst_n;
  logic [PARTITIONS-1:0] part_rst_n;

  srs_reset_sync u_core_reset_sync (
    .clk         (group_clk[3]),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  srs_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .rst_async_n (hresetn),
    .rst_sync_n  (fabric_rst_n)
  );

  // one relay register for each tree, so that the reset crosses the spine
  // in a cycle of its own
  for (genvar k = 0; k < GROUPS; k++) begin : g_group_reset
    always_ff @(posedge group_clk[k]) begin
      group_rst_n[k] <= core_rst_sync_n;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_reset
    always_ff @(posedge part_clk[p]) begin
      part_rst_n[p] <= core_rst_sync_n;
    end
  end

  // NETS
  logic                              block;
  logic                              credit_ok;
  logic                              advance;
  logic [1:0]                        in_valid;
  logic [2*DESC_W-1:0]               in_desc;
  logic                              in_take;
  logic                              ingress_empty;

  logic [TAG_W*(RANKS-1)-1:0]        thresholds;
  logic [1:0]                        rank_valid;
  logic [2*WORD_W-1:0]               rank_word;
  logic [2*PORT_W-1:0]               rank_port;
  logic [2*RANK_W-1:0]               rank_rank;

  logic [1:0]                        tab_valid;
  logic [2*WORD_W-1:0]               tab_word;
  logic [2*PORT_W-1:0]               tab_port;
  logic [2*RANK_W-1:0]               tab_rank;
  logic [1:0]                        dec_valid;
  logic [2*INDEX_W-1:0]              dec_index;
  logic                              dec_high;
  logic                              sweep_start;
  logic                              sweep_busy;
  logic                              table_idle;
  logic                              underflow;

  logic [PORTS-1:0]                  cal_write;
  logic [PORTS-1:0]                  cal_write_seen;
  logic                              all_home;
  logic [2*PARTITIONS-1:0]           part_enq_valid;
  logic [2*LOCAL_W*PARTITIONS-1:0]   part_enq_port;
  logic [2*RANK_W*PARTITIONS-1:0]    part_enq_rank;
  logic [2*WORD_W*PARTITIONS-1:0]    part_enq_word;

  logic [2*PARTITIONS-1:0]           part_deq_valid;
  logic [2*LOCAL_W*PARTITIONS-1:0]   part_deq_port;
  logic [2*PARTITIONS-1:0]           part_rsp_valid;
  logic [2*PARTITIONS-1:0]           part_rsp_empty;
  logic [2*WORD_W*PARTITIONS-1:0]    part_rsp_word;
  logic                              egress_idle;

  logic                              age_tick;
  logic                              cfg_valid;
  logic [RANK_W-1:0]                 cfg_addr;
  logic [AGE_W-1:0]                  cfg_data;

  logic                              bridge_req;
  logic [11:0]                       bridge_addr;
  logic                              bridge_write;
  logic [31:0]                       bridge_wdata;
  logic [2:0]                        bridge_size;
  logic                              csr_ack;
  logic [31:0]                       csr_rdata;
  logic                              csr_err;

  logic                              bist_request;
  logic                              answer_valid;
  logic                              answer_ok;
  logic                              bist_busy;
  logic                              bist_done;
  logic [BANKS+PORTS-1:0]            bist_result;
  logic                              march_start;
  logic                              march_done;
  logic [BANKS-1:0]                  march_fail;
  logic                              part_bist_start;
  logic [PARTITIONS-1:0]             part_bist_done;
  logic [PORTS-1:0]                  part_bist_fail;

  logic                              bank_bist_sel;
  logic                              bank_bist_wen;
  logic [6:0]                        bank_bist_waddr;
  logic                              bank_bist_ren;
  logic [6:0]                        bank_bist_raddr;
  logic [WORD_W-1:0]                 bank_bist_wdata;
  logic [WORD_W*BANKS-1:0]           bank_rdata;

  // INGRESS AND QUANTIZERS, GROUP 0
  srs_ingress u_ingress (
    .clk         (group_clk[0]),
    .rst_n       (group_rst_n[0]),
    .rst_async_n (rst_n),
    .scan_en     (scan_en[0]),
    .ing_valid   (ing_valid),
    .ing_desc0   (ing_desc0),
    .ing_desc1   (ing_desc1),
    .ing_ready   (ing_ready),
    .block       (block),
    .credit_ok   (credit_ok),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_desc     (in_desc),
    .in_take     (in_take),
    .empty       (ingress_empty)
  );

  srs_quantizer u_quant0 (
    .clk        (group_clk[0]),
    .rst_n      (group_rst_n[0]),
    .scan_en    (scan_en[0]),
    .advance    (advance),
    .in_valid   (in_valid[0] & in_take),
    .in_desc    (in_desc[0 +: DESC_W]),
    .thresholds (thresholds),
    .out_valid  (rank_valid[0]),
    .out_word   (rank_word[0 +: WORD_W]),
    .out_port   (rank_port[0 +: PORT_W]),
    .out_rank   (rank_rank[0 +: RANK_W])
  );

  srs_quantizer u_quant1 (
    .clk        (group_clk[0]),
    .rst_n      (group_rst_n[0]),
    .scan_en    (scan_en[0]),
    .advance    (advance),
    .in_valid   (in_valid[1] & in_take),
    .in_desc    (in_desc[DESC_W +: DESC_W]),
    .thresholds (thresholds),
    .out_valid  (rank_valid[1]),
    .out_word   (rank_word[WORD_W +: WORD_W]),
    .out_port   (rank_port[PORT_W +: PORT_W]),
    .out_rank   (rank_rank[RANK_W +: RANK_W])
  );

  // FLOW TABLE AND ITS BIST ENGINE, GROUP 1
  // The banks are shared out among the shift groups so that each shift
  // clock moves about a quarter of the top's flops: banks 0 and 1 shift
  // with group 0, banks 2 to 4 with group 1, 5 and 6 with group 2, and 7
  // with group 3. In functional use every group clock is clk.
  localparam int BANK_GROUP [BANKS] = '{0, 0, 1, 1, 1, 2, 2, 3};

  logic [BANKS-1:0] bank_clk;
  logic [BANKS-1:0] bank_scan_en;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_group
    assign bank_clk[b] = group_clk[BANK_GROUP[b]];
    assign bank_scan_en[b] = scan_en[BANK_GROUP[b]];
  end

  srs_flow_table u_table (
    .clk          (group_clk[1]),
    .rst_n        (group_rst_n[1]),
    .scan_en      (scan_en[1]),
    .bank_clk     (bank_clk),
    .bank_scan_en (bank_scan_en),
    .req_valid   (rank_valid),
    .req_word    (rank_word),
    .req_port    (rank_port),
    .req_rank    (rank_rank),
    .req_ready   (advance),
    .out_valid   (tab_valid),
    .out_word    (tab_word),
    .out_port    (tab_port),
    .out_rank    (tab_rank),
    .dec_valid   (dec_valid),
    .dec_index   (dec_index),
    .dec_high    (dec_high),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy),
    .idle        (table_idle),
    .underflow   (underflow),
    .bist_sel    (bank_bist_sel),
    .bist_wen    (bank_bist_wen),
    .bist_waddr  (bank_bist_waddr),
    .bist_wdata  (bank_bist_wdata),
    .bist_ren    (bank_bist_ren),
    .bist_raddr  (bank_bist_raddr),
    .bist_rdata  (bank_rdata)
  );

  srs_march #(
    .ADDR_W   (7),
    .MACROS   (BANKS),
    .TWO_PORT (1'b1)
  ) u_march (
    .clk        (group_clk[1]),
    .rst_n      (group_rst_n[1]),
    .start      (march_start),
    .busy       (),
    .done       (march_done),
    .fail       (march_fail),
    .bist_sel   (bank_bist_sel),
    .bist_ce    (),
    .bist_we    (),
    .bist_addr  (),
    .bist_wen   (bank_bist_wen),
    .bist_waddr (bank_bist_waddr),
    .bist_ren   (bank_bist_ren),
    .bist_raddr (bank_bist_raddr),
    .bist_wdata (bank_bist_wdata),
    .rdata      (bank_rdata)
  );

  // DISPATCH, GROUP 2
  srs_dispatch u_dispatch (
    .clk                (group_clk[2]),
    .rst_n              (group_rst_n[2]),
    .scan_en            (scan_en[2]),
    .in_valid           (in_valid),
    .in_port            ({in_desc[DESC_W+PORT_LSB +: PORT_W], in_desc[PORT_LSB +: PORT_W]}),
    .in_take            (in_take),
    .credit_ok          (credit_ok),
    .cal_write          (cal_write),
    .cal_write_seen     (cal_write_seen),
    .tab_valid          (tab_valid),
    .tab_word           (tab_word),
    .tab_port           (tab_port),
    .tab_rank           (tab_rank),
    .part_enq_valid     (part_enq_valid),
    .part_enq_port      (part_enq_port),
    .part_enq_rank      (part_enq_rank),
    .part_enq_word      (part_enq_word),
    .ing_port_hold      (ing_port_hold),
    .ing_port_hold_long (ing_port_hold_long),
    .all_home           (all_home)
  );

  // EGRESS, REGISTERS AND BIST CONTROL, GROUP 3
  srs_egress u_egress (
    .clk            (group_clk[3]),
    .rst_n          (group_rst_n[3]),
    .rst_async_n    (rst_n),
    .scan_en        (scan_en[3]),
    .block          (block),
    .deq_req_valid  (deq_req_valid),
    .deq_req_port0  (deq_req_port0),
    .deq_req_port1  (deq_req_port1),
    .deq_ready      (deq_ready),
    .deq_rsp_valid  (deq_rsp_valid),
    .deq_rsp_empty  (deq_rsp_empty),
    .deq_rsp_word0  (deq_rsp_word0),
    .deq_rsp_word1  (deq_rsp_word1),
    .deq_nonempty   (deq_nonempty),
    .deq_backlog    (deq_backlog),
    .cal_write_seen (cal_write_seen),
    .dec_high       (dec_high),
    .part_deq_valid (part_deq_valid),
    .part_deq_port  (part_deq_port),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_empty (part_rsp_empty),
    .part_rsp_word  (part_rsp_word),
    .dec_valid      (dec_valid),
    .dec_index      (dec_index),
    .idle           (egress_idle)
  );

  srs_csr u_csr (
    .clk          (group_clk[3]),
    .rst_n        (group_rst_n[3]),
    .scan_en      (scan_en[3]),
    .req          (bridge_req),
    .addr         (bridge_addr),
    .write        (bridge_write),
    .wdata        (bridge_wdata),
    .size         (bridge_size),
    .ack          (csr_ack),
    .rdata        (csr_rdata),
    .err          (csr_err),
    .thresholds   (thresholds),
    .long_limit   (ing_long_limit),
    .age_tick     (age_tick),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .bist_request (bist_request),
    .answer_valid (answer_valid),
    .answer_ok    (answer_ok),
    .underflow    (underflow),
    .credit_stall ((|in_valid) & !credit_ok),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_result  (bist_result),
    .sweep_busy   (sweep_busy)
  );

  srs_bist_ctrl u_bist (
    .clk             (group_clk[3]),
    .rst_n           (group_rst_n[3]),
    .scan_en         (scan_en[3]),
    .request         (bist_request),
    .answer_valid    (answer_valid),
    .answer_ok       (answer_ok),
    .block           (block),
    .ingress_empty   (ingress_empty),
    .all_home        (all_home),
    .table_idle      (table_idle),
    .egress_idle     (egress_idle),
    .sweep_busy      (sweep_busy),
    .march_start     (march_start),
    .march_done      (march_done),
    .march_fail      (march_fail),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .sweep_start     (sweep_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .result          (bist_result)
  );

  // FABRIC
  srs_ahb_bridge u_bridge (
    .hclk       (fabric_clk),
    .hrst_n     (fabric_rst_n),
    .scan_en    (scan_en[3]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_rst_n (group_rst_n[3]),
    .req        (bridge_req),
    .addr       (bridge_addr),
    .write      (bridge_write),
    .wdata      (bridge_wdata),
    .size       (bridge_size),
    .ack        (csr_ack),
    .rdata      (csr_rdata),
    .err        (csr_err)
  );

  // PARTITIONS
  // partition p serves ports 4p to 4p+3 and owns scan chains 8(p+1) to 8(p+1)+7
  srs_partition u_part0 (
    .clk        (part_clk[0]),
    .rst_n      (part_rst_n[0]),
    .enq_valid  (part_enq_valid[1:0]),
    .enq_port   (part_enq_port[3:0]),
    .enq_rank   (part_enq_rank[11:0]),
    .enq_word   (part_enq_word[127:0]),
    .cal_write  (cal_write[3:0]),
    .deq_valid  (part_deq_valid[1:0]),
    .deq_port   (part_deq_port[3:0]),
    .rsp_valid  (part_rsp_valid[1:0]),
    .rsp_empty  (part_rsp_empty[1:0]),
    .rsp_word   (part_rsp_word[127:0]),
    .age_tick   (age_tick),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[3:0]),
    .scan_en    (scan_en[0]),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  srs_partition u_part1 (
    .clk        (part_clk[1]),
    .rst_n      (part_rst_n[1]),
    .enq_valid  (part_enq_valid[3:2]),
    .enq_port   (part_enq_port[7:4]),
    .enq_rank   (part_enq_rank[23:12]),
    .enq_word   (part_enq_word[255:128]),
    .cal_write  (cal_write[7:4]),
    .deq_valid  (part_deq_valid[3:2]),
    .deq_port   (part_deq_port[7:4]),
    .rsp_valid  (part_rsp_valid[3:2]),
    .rsp_empty  (part_rsp_empty[3:2]),
    .rsp_word   (part_rsp_word[255:128]),
    .age_tick   (age_tick),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[7:4]),
    .scan_en    (scan_en[1]),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  srs_partition u_part2 (
    .clk        (part_clk[2]),
    .rst_n      (part_rst_n[2]),
    .enq_valid  (part_enq_valid[5:4]),
    .enq_port   (part_enq_port[11:8]),
    .enq_rank   (part_enq_rank[35:24]),
    .enq_word   (part_enq_word[383:256]),
    .cal_write  (cal_write[11:8]),
    .deq_valid  (part_deq_valid[5:4]),
    .deq_port   (part_deq_port[11:8]),
    .rsp_valid  (part_rsp_valid[5:4]),
    .rsp_empty  (part_rsp_empty[5:4]),
    .rsp_word   (part_rsp_word[383:256]),
    .age_tick   (age_tick),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[11:8]),
    .scan_en    (scan_en[2]),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  srs_partition u_part3 (
    .clk        (part_clk[3]),
    .rst_n      (part_rst_n[3]),
    .enq_valid  (part_enq_valid[7:6]),
    .enq_port   (part_enq_port[15:12]),
    .enq_rank   (part_enq_rank[47:36]),
    .enq_word   (part_enq_word[511:384]),
    .cal_write  (cal_write[15:12]),
    .deq_valid  (part_deq_valid[7:6]),
    .deq_port   (part_deq_port[15:12]),
    .rsp_valid  (part_rsp_valid[7:6]),
    .rsp_empty  (part_rsp_empty[7:6]),
    .rsp_word   (part_rsp_word[511:384]),
    .age_tick   (age_tick),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[15:12]),
    .scan_en    (scan_en[3]),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  // the top's own chains are stitched into the netlist after placement
  assign scan_out[7:0] = '0;

endmodule
