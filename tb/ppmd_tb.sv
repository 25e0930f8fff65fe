`timescale 1ns / 1ps

module ppmd_tb;
  import ppmd_model_pkg::*;

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         cnt_valid;
  logic         cnt_last;
  logic [127:0] cnt_data;
  logic         cnt_ready;
  logic         llr_valid;
  logic         llr_last;
  logic [63:0]  llr_data;
  logic         llr_ready;
  logic         post_valid;
  logic [127:0] post_data;
  logic         post_ready;
  logic         tag_in_valid;
  logic [127:0] tag_in_data;
  logic         tag_out_valid;
  logic [127:0] tag_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic         pwr_pd_req;
  logic         pwr_pd_good;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ppmd dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .cnt_valid     (cnt_valid),
    .cnt_last      (cnt_last),
    .cnt_data      (cnt_data),
    .cnt_ready     (cnt_ready),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_data      (llr_data),
    .llr_ready     (llr_ready),
    .post_valid    (post_valid),
    .post_data     (post_data),
    .post_ready    (post_ready),
    .tag_in_valid  (tag_in_valid),
    .tag_in_data   (tag_in_data),
    .tag_out_valid (tag_out_valid),
    .tag_out_data  (tag_out_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .pwr_pd_req    (pwr_pd_req),
    .pwr_pd_good   (pwr_pd_good),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "ppmd_tb_env.svh"
  `include "ppmd_tb_axi.svh"
  `include "ppmd_tb_streams.svh"
  `include "ppmd_tb_score.svh"
  `include "ppmd_tb_flows.svh"
  `include "ppmd_tb_tests.svh"

endmodule
