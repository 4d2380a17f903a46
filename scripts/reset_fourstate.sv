`timescale 1ns/1ps

module reset_fourstate;

    localparam real RASTER_NS = 10.0;
    localparam real VID_NS = 13.468;
    localparam real TCK_NS = 100.0;

    logic raster_clk = 0;
    logic vid_clk = 0;
    logic tck = 0;
    logic rst_n = 1;
    logic trst_n = 1;
    logic tms = 1;
    logic tdi = 1;
    logic test_mode = 0;
    logic scan_en = 0;
    logic [15:0] vid_d = '0;
    wire [19:0] dac_d;
    wire dac_clk;
    wire frame_sync;
    wire [1:0] status;
    wire tdo;

    taikodrum dut (
        .vid_clk(vid_clk),
        .vid_d(vid_d),
        .raster_clk(raster_clk),
        .frame_sync(frame_sync),
        .status(status),
        .dac_clk(dac_clk),
        .dac_d(dac_d),
        .rst_n(rst_n),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .trst_n(trst_n),
        .test_mode(test_mode),
        .scan_en(scan_en)
    );

    // free-running clocks
    always #(RASTER_NS / 2) raster_clk = ~raster_clk;
    always #(VID_NS / 2) vid_clk = ~vid_clk;
    always #(TCK_NS / 2) tck = ~tck;

    int cycles;
    int unknown;
    int rst_cycles;
    real trst_ns;

    // both resets at once, each at its minimum length (Interface specification, section Resets)
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 800;
        end
        if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
            rst_cycles = 16;
        end
        if (!$value$plusargs("trst_ns=%f", trst_ns)) begin
            trst_ns = 100.0;
        end
        #52;
        fork
            if (rst_cycles > 0) begin
                rst_n = 0;
                #(rst_cycles * RASTER_NS);
                rst_n = 1;
            end
            if (trst_ns > 0) begin
                trst_n = 0;
                #(trst_ns);
                trst_n = 1;
            end
        join

        // tdo may float, every other control output must be 0 or 1
        unknown = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge raster_clk);
            if ((^{dac_d, dac_clk, frame_sync, status}) === 1'bx || tdo === 1'bx) begin
                if (unknown < 10) begin
                    $display("%0d ns, cycle %0d after reset: dac_d %b dac_clk %b frame_sync %b status %b tdo %b",
                             $time, cycle, dac_d, dac_clk, frame_sync, status, tdo);
                end
                unknown++;
            end
        end
        if (unknown != 0) begin
            $fatal(1, "reset_fourstate: FAIL, control outputs unknown in %0d of %0d raster cycles after reset", unknown, cycles);
        end
        $display("reset_fourstate: PASS, no unknown control output in %0d raster cycles after reset", cycles);
        $finish;
    end

endmodule
