// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 11;

    real shift_period;
    reg clk = 1'b0;
    reg [10:0] scan_in = 11'd0;
    wire [10:0] scan_out;
    wire [13:0] out0_i;
    wire [13:0] out0_q;
    wire [13:0] out1_i;
    wire [13:0] out1_q;
    wire out_strobe;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    // Drive both clock ports with the tester clock and keep both resets released
    ics_top dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .rx0_i       (12'd0),
        .rx0_q       (12'd0),
        .rx1_i       (12'd0),
        .rx1_q       (12'd0),
        .rx_strobe   (1'b0),
        .tx0_i       (12'd0),
        .tx0_q       (12'd0),
        .tx1_i       (12'd0),
        .tx1_q       (12'd0),
        .tx_strobe   (1'b0),
        .out0_i      (out0_i),
        .out0_q      (out0_q),
        .out1_i      (out1_i),
        .out1_q      (out1_q),
        .out_strobe  (out_strobe),
        .pclk        (clk),
        .presetn     (1'b1),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Take the tester clock's period from the check, so that the rate is set in one place
    initial begin
        if (!$value$plusargs("period_ns=%f", shift_period) || shift_period <= 0.0) begin
            $display("scan shift: +period_ns=NS is needed");
            $fatal(1);
        end
        forever #(shift_period / 2.0) clk = !clk;
    end

    // Seed one 16-bit LFSR for each chain
    reg [15:0] lfsr [0:CHAINS-1];
    integer chain;

    initial
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);

    // Record what enters and leaves every chain in each cycle
    integer cycles;
    integer cycle;
    integer record;
    reg [8*256-1:0] record_name;
    reg [10:0] bits;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", record_name)) begin
            $display("scan shift: +cycles=N and +record=FILE are needed");
            $fatal(1);
        end
        record = $fopen(record_name, "w");
        if (record == 0) begin
            $display("scan shift: cannot write %0s", record_name);
            $fatal(1);
        end
        $display("scan shift: %0d cycles at %0.1f ns", cycles, shift_period);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                bits[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
            scan_in = bits;
            @(negedge clk);
            $fwrite(record, "%0d %b %b\n", cycle, scan_in, scan_out);
            if (cycle % 500 == 499)
                $display("scan shift: %0d cycles", cycle + 1);
        end

        $fclose(record);
        $display("scan shift: record complete");
        $finish;
    end

endmodule
