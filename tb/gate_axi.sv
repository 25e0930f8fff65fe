`timescale 1ns / 1ps

module gate_axi (
    input  logic        clk,
    output logic        awvalid,
    input  logic        awready,
    output logic [11:0] awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [11:0] araddr,
    input  logic        rvalid,
    output logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp
);

    // cycles of clk before an access counts as hung
    int unsigned timeout = 200;
    // longest random wait before bready or rready
    int unsigned stall = 0;
    int unsigned hangs = 0;

    initial begin
        awvalid = 1'b0;
        awaddr  = '0;
        wvalid  = 1'b0;
        wdata   = '0;
        wstrb   = '0;
        bready  = 1'b0;
        arvalid = 1'b0;
        araddr  = '0;
        rready  = 1'b0;
    end

    // signals change 1 ns after an edge and are sampled at the edge
    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response);
        bit address_done;
        bit data_done;
        int unsigned cycles;

        @(posedge clk);
        #1;
        awvalid = 1'b1;
        awaddr  = address;
        wvalid  = 1'b1;
        wdata   = data;
        wstrb   = strobe;
        address_done = 0;
        data_done = 0;
        cycles = 0;
        while (!(address_done && data_done)) begin
            @(posedge clk);
            if (awvalid && awready === 1'b1) begin
                address_done = 1;
            end
            if (wvalid && wready === 1'b1) begin
                data_done = 1;
            end
            #1;
            if (address_done) begin
                awvalid = 1'b0;
            end
            if (data_done) begin
                wvalid = 1'b0;
            end
            cycles++;
            if (cycles > timeout) begin
                $display("FAIL write 0x%03h: address or data not taken in %0d cycles", address, timeout);
                hangs++;
                awvalid = 1'b0;
                wvalid = 1'b0;
                response = 2'bxx;
                return;
            end
        end

        repeat ($urandom_range(stall)) @(posedge clk);
        #1;
        bready = 1'b1;
        cycles = 0;
        forever begin
            @(posedge clk);
            if (bvalid === 1'b1) begin
                response = bresp;
                break;
            end
            cycles++;
            if (cycles > timeout) begin
                $display("FAIL write 0x%03h: no response in %0d cycles", address, timeout);
                hangs++;
                response = 2'bxx;
                break;
            end
        end
        #1;
        bready = 1'b0;
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int unsigned cycles;

        @(posedge clk);
        #1;
        arvalid = 1'b1;
        araddr  = address;
        cycles = 0;
        forever begin
            @(posedge clk);
            if (arready === 1'b1) begin
                break;
            end
            cycles++;
            if (cycles > timeout) begin
                $display("FAIL read 0x%03h: address not taken in %0d cycles", address, timeout);
                hangs++;
                #1;
                arvalid = 1'b0;
                data = 'x;
                response = 2'bxx;
                return;
            end
        end
        #1;
        arvalid = 1'b0;

        repeat ($urandom_range(stall)) @(posedge clk);
        #1;
        rready = 1'b1;
        cycles = 0;
        forever begin
            @(posedge clk);
            if (rvalid === 1'b1) begin
                data = rdata;
                response = rresp;
                break;
            end
            cycles++;
            if (cycles > timeout) begin
                $display("FAIL read 0x%03h: no data in %0d cycles", address, timeout);
                hangs++;
                data = 'x;
                response = 2'bxx;
                break;
            end
        end
        #1;
        rready = 1'b0;
    endtask

endmodule
