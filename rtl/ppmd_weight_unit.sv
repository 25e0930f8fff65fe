module ppmd_weight_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [5:0]  in_pixel,
    input  logic [15:0] in_s,
    input  logic [15:0] in_b,
    input  logic        in_commit,
    output logic        wr_valid,
    output logic [5:0]  wr_pixel,
    output logic [7:0]  wr_weight,
    output logic        wr_commit,
    input  logic        tab_req,
    input  logic        tab_write,
    input  logic [7:0]  tab_index,
    input  logic [15:0] tab_wdata,
    input  logic [15:0] tab_wmask,
    output logic        tab_ack,
    output logic [15:0] tab_rdata,
    output logic        idle
);

    logic [3:0]  valid;
    logic [5:0]  pixel [4];
    logic [16:0] total;
    logic [15:0] background;
    logic [4:0]  total_exponent;
    logic [7:0]  total_mantissa;
    logic [4:0]  background_exponent;
    logic [7:0]  background_mantissa;
    logic [4:0]  exponent_a [3];
    logic [4:0]  exponent_d [3];
    logic [7:0]  mantissa_a;
    logic [7:0]  mantissa_d;
    logic [15:0] log_a;
    logic [15:0] log_d;
    logic [21:0] log_diff;
    logic [10:0] shifted;
    logic        sum_clk;
    logic        mantissa_clk;
    logic        pixel_clk;
    logic        exponent_clk;
    logic        result_clk;

    logic        table_seen;
    logic        table_go;
    logic        lt0_read;
    logic        lt_write;
    logic [7:0]  lt0_address;
    logic [7:0]  lt1_address;

    ppmd_weight_normalizer u_norm_a (
        .value    (total),
        .exponent (total_exponent),
        .mantissa (total_mantissa)
    );

    ppmd_weight_normalizer u_norm_d (
        .value    ({1'b0, background}),
        .exponent (background_exponent),
        .mantissa (background_mantissa)
    );

    assign log_diff = {1'b0, exponent_a[2], log_a} - {1'b0, exponent_d[2], log_d};
    assign shifted = 11'(log_diff >> 11);

    // stages: sum, normalize, table read, table data, log difference and clamp
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            wr_valid <= 1'b0;
            wr_commit <= 1'b0;
        end else begin
            valid <= {valid[2:0], in_valid};
            wr_valid <= valid[3];
            // the estimator commits after the last pixel of a set, long after its first weight
            wr_commit <= in_commit;
        end
    end

    // Every register is clocked only when its stage takes valid data, and the
    // delay lines whenever any of their stages does. The mantissas are the
    // table addresses, so LT0 and LT1 see them change only ahead of a read.
    ppmd_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= '0;
            background <= '0;
        end else begin
            total <= {1'b0, in_s} + {1'b0, in_b};
            background <= in_b;
        end
    end

    ppmd_clock_gate u_gate_mantissa (
        .clk         (clk),
        .enable      (valid[0]),
        .test_enable (scan_en),
        .gated_clk   (mantissa_clk)
    );

    always_ff @(posedge mantissa_clk or negedge rst_n) begin
        if (!rst_n) begin
            mantissa_a <= '0;
            mantissa_d <= '0;
        end else begin
            mantissa_a <= total_mantissa;
            mantissa_d <= background_mantissa;
        end
    end

    ppmd_clock_gate u_gate_pixel (
        .clk         (clk),
        .enable      (in_valid | (|valid[2:0])),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                pixel[i] <= '0;
            end
        end else begin
            pixel[0] <= in_pixel;
            for (int i = 1; i < 4; i++) begin
                pixel[i] <= pixel[i - 1];
            end
        end
    end

    ppmd_clock_gate u_gate_exponent (
        .clk         (clk),
        .enable      (|valid[2:0]),
        .test_enable (scan_en),
        .gated_clk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                exponent_a[i] <= '0;
                exponent_d[i] <= '0;
            end
        end else begin
            exponent_a[0] <= total_exponent;
            exponent_d[0] <= background_exponent;
            for (int i = 1; i < 3; i++) begin
                exponent_a[i] <= exponent_a[i - 1];
                exponent_d[i] <= exponent_d[i - 1];
            end
        end
    end

    ppmd_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (valid[3]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_pixel <= '0;
            wr_weight <= '0;
        end else begin
            wr_pixel <= pixel[3];
            wr_weight <= shifted[10] ? 8'd0 : (|shifted[9:8]) ? 8'hff : shifted[7:0];
        end
    end

    assign idle = ~(|valid) & ~wr_valid & ~wr_commit;

    // table access, one access per request
    assign table_go = tab_req & ~table_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_seen <= 1'b0;
            tab_ack <= 1'b0;
        end else begin
            table_seen <= tab_req;
            tab_ack <= tab_req & table_seen;
            assert (!(table_go && valid[1]));
        end
    end

    assign lt0_read = valid[1] | (table_go & ~tab_write);
    assign lt_write = table_go & tab_write;
    assign lt0_address = table_go ? tab_index : mantissa_a;
    assign lt1_address = table_go ? tab_index : mantissa_d;
    assign tab_rdata = log_a;

    ppmd_sram_256x16 LT0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (lt0_read),
        .write      (lt_write),
        .address    (lt0_address),
        .write_data (tab_wdata),
        .write_mask (tab_wmask),
        .read_data  (log_a)
    );

    ppmd_sram_256x16 LT1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (valid[1]),
        .write      (lt_write),
        .address    (lt1_address),
        .write_data (tab_wdata),
        .write_mask (tab_wmask),
        .read_data  (log_d)
    );

endmodule
