`timescale 1ns / 1ps

module gate_reset_tb;

    localparam real PERIOD = 8.695;
    localparam int RESET_CYCLES = 16;
    localparam int PD_GOOD_DELAY = 20;

    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] POWER  = 12'h00C;
    localparam logic [1:0]  OKAY   = 2'b00;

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

    gate_axi axi (
        .clk     (clk_cfg),
        .awvalid (axi_awvalid),
        .awready (axi_awready),
        .awaddr  (axi_awaddr),
        .wvalid  (axi_wvalid),
        .wready  (axi_wready),
        .wdata   (axi_wdata),
        .wstrb   (axi_wstrb),
        .bvalid  (axi_bvalid),
        .bready  (axi_bready),
        .bresp   (axi_bresp),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp)
    );

    // clk_cfg rises with every other rising edge of clk_core
    initial begin
        clk_core = 1'b0;
        clk_cfg  = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(PERIOD / 2);
            clk_core = 1'b0;
        end
    end

    // board supply: good some cycles after the request
    int unsigned supply_cycles = 0;
    always @(negedge clk_core) begin
        if (pwr_pd_req === 1'b1) begin
            supply_cycles <= supply_cycles + 1;
        end else begin
            supply_cycles <= 0;
        end
        pwr_pd_good <= supply_cycles >= PD_GOOD_DELAY;
    end

    // control outputs, checked at every falling edge of clk_core once checking is set
    bit checking = 0;
    int unsigned samples = 0;
    int unsigned unknowns = 0;
    int unsigned failures = 0;
    string phase = "reset";

    task automatic check_control(string name, logic value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 40) begin
                $display("FAIL %t, %s: %s is unknown", $time, phase, name);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            samples++;
            check_control("cnt_ready", cnt_ready);
            check_control("llr_valid", llr_valid);
            check_control("llr_last", llr_last);
            check_control("post_ready", post_ready);
            check_control("tag_out_valid", tag_out_valid);
            check_control("axi_awready", axi_awready);
            check_control("axi_wready", axi_wready);
            check_control("axi_arready", axi_arready);
            check_control("axi_bvalid", axi_bvalid);
            check_control("axi_rvalid", axi_rvalid);
            check_control("axi_bresp[0]", axi_bresp[0]);
            check_control("axi_bresp[1]", axi_bresp[1]);
            check_control("axi_rresp[0]", axi_rresp[0]);
            check_control("axi_rresp[1]", axi_rresp[1]);
            check_control("irq", irq);
            check_control("pwr_pd_req", pwr_pd_req);
        end
    end

    task automatic power_write(logic [31:0] value);
        logic [1:0] response;

        axi.write(POWER, value, 4'hF, response);
        if (response !== OKAY) begin
            $display("FAIL %t, POWER write 0x%0h answered %b", $time, value, response);
            failures++;
        end
    endtask

    // reads STATUS until the bit has the value, at most tries times
    task automatic wait_status(int bit_index, logic value, string name, int tries);
        logic [31:0] data;
        logic [1:0]  response;

        for (int i = 0; i < tries; i++) begin
            axi.read(STATUS, data, response);
            if (response !== OKAY || $isunknown(data[bit_index])) begin
                $display("FAIL %t, STATUS read answered %b with %s = %b", $time, response, name, data[bit_index]);
                failures++;
                return;
            end
            if (data[bit_index] == value) begin
                $display("gate_reset: STATUS.%s = %b after %0d reads", name, value, i + 1);
                return;
            end
        end
        $display("FAIL %t, STATUS.%s not %b after %0d reads", $time, name, value, tries);
        failures++;
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        rst_core_n   = 1'b1;
        rst_cfg_n    = 1'b1;
        cnt_valid    = 1'b0;
        cnt_last     = 1'b0;
        cnt_data     = '0;
        llr_ready    = 1'b1;
        post_valid   = 1'b0;
        post_data    = '0;
        tag_in_valid = 1'b0;
        tag_in_data  = '0;
        pwr_pd_good  = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;

        // both resets for the minimum length, from a state that is all unknown
        #(PERIOD / 4);
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(PERIOD / 4);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        checking = 1;
        phase = "after reset";
        repeat (64) @(posedge clk_core);

        // power-up
        phase = "power-up";
        axi.timeout = 200;
        power_write(32'h7);
        wait_status(3, 1'b1, "PD_GOOD", 50);
        power_write(32'h5);
        wait_status(4, 1'b0, "PD_IN_RESET", 50);
        power_write(32'h1);
        phase = "after power-up";
        wait_status(2, 1'b1, "INIT_DONE", 50);
        repeat (256) @(posedge clk_core);

        failures += axi.hangs;
        $display("gate_reset: %0d samples of 16 control outputs, %0d unknown, %0d other failures",
                 samples, unknowns, failures);
        if (unknowns == 0 && failures == 0 && samples > 0) begin
            $display("GATE RESET PASS");
        end else begin
            $display("GATE RESET FAIL");
        end
        $finish;
    end

    initial begin
        #200us;
        $display("FAIL watchdog at %t", $time);
        $display("GATE RESET FAIL");
        $finish;
    end

endmodule
