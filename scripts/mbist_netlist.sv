`timescale 1ns/1ps

module mbist_netlist;

    import taikodrum_tb_pkg::*;

    localparam real RASTER_NS = 10.0;
    localparam real VID_NS = 13.468;
    localparam real TCK_NS = 100.0;
    localparam real SHIFT_NS = 40.0;
    localparam int SHIFTS = 520;
    localparam int DONE_LAST = 10300;
    localparam logic [3:0] MBIST_RUN = 4'b1000;
    localparam logic [3:0] MBIST_STAT = 4'b1001;

    logic raster_clk = 0;
    logic vid_clk = 0;
    logic tck = 0;
    logic rst_n = 0;
    logic trst_n = 0;
    logic tms = 1;
    logic tdi = 0;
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

    real raster_half = SHIFT_NS / 2;

    // free-running clocks
    always #(raster_half) raster_clk = ~raster_clk;
    always #(VID_NS / 2) vid_clk = ~vid_clk;
    always #(TCK_NS / 2) tck = ~tck;

    int errors = 0;
    int expected_bank;
    int seed;
    real request_ns;

    task automatic fail(input string message);
        $display("%0.0f ns: %s", $realtime, message);
        errors++;
    endtask

    // falling-edge drive, rising-edge sample
    task automatic tap_step(input logic mode, input logic data, output logic out);
        @(negedge tck);
        #(0.05 * TCK_NS);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic tap_idle(input int cycles);
        logic out;
        repeat (cycles) tap_step(1'b0, 1'b0, out);
    endtask

    task automatic tap_instruction(input logic [3:0] value);
        logic [3:0] captured;
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int index = 0; index < 4; index++) begin
            tap_step(index == 3, value[index], out);
            captured[index] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        if (captured !== 4'b0001) begin
            fail($sformatf("instruction register captured %b, expected 0001", captured));
        end
    endtask

    // request_ns is the rising edge of tck that enters Update-DR, half a tck period before the update
    task automatic tap_data(input int length, input logic [15:0] data, output logic [15:0] captured);
        logic out;
        captured = '0;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int index = 0; index < length; index++) begin
            tap_step(index == length - 1, data[index], out);
            captured[index] = out;
        end
        tap_step(1'b1, 1'b0, out);
        request_ns = $realtime;
        tap_step(1'b0, 1'b0, out);
    endtask

    task automatic read_status(input string when, input logic done, input logic [7:0] fails);
        logic [15:0] captured;
        tap_instruction(MBIST_STAT);
        tap_idle(10);
        tap_data(10, '0, captured);
        $display("MBIST_STAT %s: busy %b, done %b, fail %b (macro 7 to 0)", when, captured[0], captured[1], captured[9:2]);
        if (captured[0] !== 1'b0 || captured[1] !== done || captured[9:2] !== fails) begin
            fail($sformatf("MBIST_STAT %s reads busy %b, done %b, fail %b, expected busy 0, done %b, fail %b", when,
                           captured[0], captured[1], captured[9:2], done, fails));
        end
    endtask

    initial begin
        logic [15:0] captured;
        logic [7:0] expected_fails;
        string sdf;

        if ($value$plusargs("sdf=%s", sdf)) begin
            $sdf_annotate(sdf, dut);
            $display("mbist_netlist: delays from %s", sdf);
        end

        // injected macro fault
        if (!$value$plusargs("fault_bank=%d", fault_bank)) begin
            fault_bank = -1;
        end
        if (fault_bank >= 0) begin
            fault_address = 37 * fault_bank + 5;
            fault_bit = (5 * fault_bank + 3) % 32;
            fault_value = fault_bank % 2 == 0;
            $display("bit %0d of word %0d stuck at %b in the model of macro %0d", fault_bit, fault_address, fault_value, fault_bank);
        end
        if (!$value$plusargs("expect_bank=%d", expected_bank)) begin
            expected_bank = fault_bank;
        end
        expected_fails = expected_bank >= 0 ? 8'(1 << expected_bank) : 8'h00;

        // The sequencer has no reset and leaves any power-up state by itself, which a four-state
        // simulation cannot show from X. Random bits shifted into every chain stand in for power-up.
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("random state shifted into the chains from seed %0d", seed);
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b1;
        repeat (SHIFTS) begin
            @(negedge raster_clk);
            vid_d[7:0] = 8'($random(seed));
        end
        @(negedge raster_clk);
        scan_en = 1'b0;
        test_mode = 1'b0;
        vid_d = '0;
        rst_n = 1'b0;
        raster_half = RASTER_NS / 2;

        // release both resets
        #(20 * RASTER_NS);
        trst_n = 1'b1;
        rst_n = 1'b1;
        #(10 * RASTER_NS);
        tap_idle(2);
        read_status("after reset", 1'b0, 8'h00);

        // a fresh Update-DR of the run bit raises the request
        tap_instruction(MBIST_RUN);
        tap_data(1, 16'd0, captured);
        tap_data(1, 16'd1, captured);
        $display("%0.0f ns: BIST requested", $realtime);
        // wait for done
        while ($realtime < request_ns + (DONE_LAST + 20) * RASTER_NS) begin
            tap_idle(1);
        end
        read_status($sformatf("%0d raster cycles after the request", $rtoi(($realtime - request_ns) / RASTER_NS)), 1'b1,
                    expected_fails);

        // final verdict
        if (errors != 0) begin
            $fatal(1, "mbist_netlist: FAIL, %0d errors, fault in macro %0d", errors, fault_bank);
        end
        if (fault_bank >= 0) begin
            $display("mbist_netlist: PASS, done, fail bit of macro %0d alone with its model's cell stuck", fault_bank);
        end else begin
            $display("mbist_netlist: PASS, done, no fail bit with good macros");
        end
        $finish;
    end

    // simulation watchdog
    initial begin
        #(2.0e6);
        $fatal(1, "mbist_netlist: FAIL, watchdog at %0.0f ns", $realtime);
    end

endmodule
