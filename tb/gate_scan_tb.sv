`timescale 1ns / 1ps

module gate_scan_tb;

    `include "chains.svh"

    localparam real PERIOD = 40.0;
    // a delay counts only if it reproduces at least this many bits
    localparam int MIN_MATCH = 64;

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

    ppmd dut (.*);

    // in test mode the divider is bypassed, so both clocks come from one source
    initial begin
        clk_core = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk_core = ~clk_core;
        end
    end
    assign clk_cfg = clk_core;

    bit   pattern  [CHAIN_COUNT][];
    logic observed [CHAIN_COUNT][];
    int   longest;
    int   total;

    // walking one, walking zero and random bits, each chain its own
    task automatic make_patterns();
        int segment;

        longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
        end
        segment = longest + 2 * CHAIN_COUNT;
        total = 2 * segment + 3 * longest + MIN_MATCH;
        foreach (pattern[chain]) begin
            pattern[chain] = new[total];
            observed[chain] = new[total];
            for (int k = 0; k < total; k++) begin
                if (k < segment) begin
                    pattern[chain][k] = k == 2 * chain;
                end else if (k < 2 * segment) begin
                    pattern[chain][k] = k != segment + 2 * chain;
                end else begin
                    pattern[chain][k] = $urandom_range(1);
                end
            end
        end
    endtask

    // the smallest delay at which scan_out repeats scan_in, or its inverse, to the end, or -1
    function automatic int find_delay(int chain, bit invert);
        for (int delay = 0; delay + MIN_MATCH <= total; delay++) begin
            bit match = 1;
            for (int k = delay; k < total; k++) begin
                if (observed[chain][k] !== (pattern[chain][k - delay] ^ invert)) begin
                    match = 0;
                    break;
                end
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    function automatic string describe(int chain);
        int zeros = 0;
        int ones = 0;
        int unknowns = 0;

        for (int k = total - longest; k < total; k++) begin
            if (observed[chain][k] === 1'b0) begin
                zeros++;
            end else if (observed[chain][k] === 1'b1) begin
                ones++;
            end else begin
                unknowns++;
            end
        end
        return $sformatf("last %0d bits out: %0d zeros, %0d ones, %0d unknown", longest, zeros, ones, unknowns);
    endfunction

    initial begin
        int failures;
        int flops;

        rst_core_n   = 1'b1;
        rst_cfg_n    = 1'b1;
        cnt_valid    = 1'b0;
        cnt_last     = 1'b0;
        cnt_data     = '0;
        llr_ready    = 1'b0;
        post_valid   = 1'b0;
        post_data    = '0;
        tag_in_valid = 1'b0;
        tag_in_data  = '0;
        axi_awvalid  = 1'b0;
        axi_awaddr   = '0;
        axi_wvalid   = 1'b0;
        axi_wdata    = '0;
        axi_wstrb    = '0;
        axi_bready   = 1'b0;
        axi_arvalid  = 1'b0;
        axi_araddr   = '0;
        axi_rready   = 1'b0;
        pwr_pd_good  = 1'b0;
        test_mode    = 1'b1;
        scan_en      = 1'b1;
        scan_in      = '0;

        make_patterns();

        // shift: scan_in changes at the falling edge, scan_out is read at the next one
        for (int k = 0; k < total; k++) begin
            @(negedge clk_core);
            if (k > 0) begin
                foreach (observed[chain]) begin
                    observed[chain][k - 1] = scan_out[chain];
                end
            end
            foreach (pattern[chain]) begin
                scan_in[chain] = pattern[chain][k];
            end
        end
        @(negedge clk_core);
        foreach (observed[chain]) begin
            observed[chain][total - 1] = scan_out[chain];
        end

        failures = 0;
        flops = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            int delay;
            int inverted;
            string verdict;

            delay = find_delay(chain, 0);
            inverted = find_delay(chain, 1);
            flops += CHAIN_LENGTH[chain];
            if (delay >= 0 && delay + 1 == CHAIN_LENGTH[chain]) begin
                verdict = $sformatf("length %0d PASS", delay + 1);
            end else if (delay >= 0) begin
                verdict = $sformatf("length %0d FAIL %s than reported", delay + 1,
                                    delay + 1 < CHAIN_LENGTH[chain] ? "shorter" : "longer");
            end else if (inverted >= 0) begin
                verdict = $sformatf("length %0d FAIL inverted", inverted + 1);
            end else begin
                verdict = $sformatf("FAIL broken, %s", describe(chain));
            end
            if (!(delay >= 0 && delay + 1 == CHAIN_LENGTH[chain])) begin
                failures++;
            end
            $display("chain %2d  %s  reported %4d  %s", chain, CHAIN_CLASS[chain], CHAIN_LENGTH[chain], verdict);
        end

        $display("gate_scan: %0d chains, %0d flops, %0d bits shifted, %0d chains failed",
                 CHAIN_COUNT, flops, total, failures);
        if (failures == 0) begin
            $display("GATE SCAN PASS");
        end else begin
            $display("GATE SCAN FAIL");
        end
        $finish;
    end

endmodule
