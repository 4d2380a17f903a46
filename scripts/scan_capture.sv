`timescale 1ns/1ps

module scan_capture;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 1024;
    localparam int PATTERNS = 5;
    localparam int REPORTED = 20;

    logic raster_clk = 0;
    logic vid_clk = 0;
    logic tck = 0;
    logic rst_n = 0;
    logic trst_n = 0;
    logic tms = 1;
    logic tdi = 0;
    logic test_mode = 1;
    logic scan_en = 1;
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

    // 25 MHz shift clock
    always #20 raster_clk = ~raster_clk;

    logic functional_d [CHAINS][MAX_LENGTH];
    logic present_q [CHAINS][MAX_LENGTH];
    logic clock_high [CHAINS][MAX_LENGTH];
    logic loaded [CHAINS][MAX_LENGTH];
    logic captured [CHAINS][MAX_LENGTH];
    bit pixel [CHAINS][MAX_LENGTH];
    string names [CHAINS][MAX_LENGTH];
    int lengths [CHAINS];
    logic [CHAINS-1:0] polarity;
    int longest;
    int seed;
    int errors;
    int unknown;
    int compared_pixel;
    int compared_raster;
    int changed_pixel;
    int changed_raster;

    `include "scan_probes.svh"

    task automatic report(input string message);
        if (errors < REPORTED) begin
            $display("%s", message);
        end
        errors++;
    endtask

    // register table of scan probes
    task automatic read_flops();
        string path;
        string domain;
        string name;
        int file;
        int chain;
        int position;
        if (!$value$plusargs("flops=%s", path)) begin
            $fatal(1, "scan_capture: FAIL, no +flops=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_capture: FAIL, cannot read %s", path);
        end
        for (int index = 0; index < CHAINS; index++) begin
            lengths[index] = 0;
        end
        while ($fscanf(file, "%d %d %s %s", chain, position, domain, name) == 4) begin
            if (chain < 0 || chain >= CHAINS || position != lengths[chain] || position >= MAX_LENGTH) begin
                $fatal(1, "scan_capture: FAIL, %s lists chain %0d position %0d out of order", path, chain, position);
            end
            if (domain != "pixel" && domain != "raster") begin
                $fatal(1, "scan_capture: FAIL, %s is in neither the pixel nor the raster domain", name);
            end
            pixel[chain][position] = domain == "pixel";
            names[chain][position] = name;
            lengths[chain]++;
        end
        $fclose(file);
        longest = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (lengths[index] == 0) begin
                $fatal(1, "scan_capture: FAIL, chain %0d has no register in %s", index, path);
            end
            longest = lengths[index] > longest ? lengths[index] : longest;
        end
    endtask

    // The macros are not scanned, and their contents and read registers start unknown. fill_macros
    // gives them known words, so that the registers they feed capture a defined value.
    function automatic logic [31:0] macro_word(input int macro, input int address);
        return {address[10:0], 21'h0F0F0F} ^ {8{4'(macro)}};
    endfunction

    // load patterns
    function automatic logic pattern_bit(input int pattern, input int chain, input int position);
        case (pattern)
            0: return 1'b0;
            1: return 1'b1;
            2: return 1'((chain + position) % 2);
            default: return 1'($random(seed));
        endcase
    endfunction

    // After all longest shift edges, position p of a chain holds the bit entered at edge longest - p.
    // Each shift also moves the captured values of the last pattern out to dac_d[7:0].
    task automatic shift(input int pattern, input bit unload);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < lengths[chain]; position++) begin
                loaded[chain][position] = pattern_bit(pattern, chain, position);
            end
        end
        for (int edge_count = 0; edge_count < longest; edge_count++) begin
            if (unload) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (edge_count < lengths[chain]
                            && dac_d[chain] !== (captured[chain][lengths[chain] - 1 - edge_count] ^ polarity[chain])) begin
                        report($sformatf("chain %0d position %0d (%s): shifted out %b, captured %b",
                                         chain, lengths[chain] - 1 - edge_count, names[chain][lengths[chain] - 1 - edge_count],
                                         dac_d[chain] ^ polarity[chain], captured[chain][lengths[chain] - 1 - edge_count]));
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (longest - 1 - edge_count < lengths[chain]) begin
                    vid_d[chain] = loaded[chain][longest - 1 - edge_count];
                end else begin
                    vid_d[chain] = 1'b0;
                end
            end
            @(posedge raster_clk);
            @(negedge raster_clk);
        end
    endtask

    // loaded bits against the list
    task automatic check_load(input int pattern);
        sample_flops();
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < lengths[chain]; position++) begin
                if (present_q[chain][position] !== loaded[chain][position]) begin
                    report($sformatf("pattern %0d, chain %0d position %0d (%s): loaded %b, expected %b", pattern, chain,
                                     position, names[chain][position], present_q[chain][position], loaded[chain][position]));
                end
            end
        end
    endtask

    task automatic capture(input int pattern);
        int pixel_count;
        int raster_count;
        int pixel_changes;
        int raster_changes;
        int held;

        // one capture edge
        scan_en = 1'b0;
        vid_d = 16'($random(seed));
        #19;
        sample_flops();
        @(posedge raster_clk);

        // A register behind a clock gate that its enable holds off keeps its loaded bit, so its
        // clock pin is read while raster_clk is high.
        #10;
        sample_clocks();
        held = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < lengths[chain]; position++) begin
                if (clock_high[chain][position] === 1'b1) begin
                    captured[chain][position] = functional_d[chain][position];
                end else if (clock_high[chain][position] === 1'b0) begin
                    captured[chain][position] = loaded[chain][position];
                    held++;
                end else begin
                    report($sformatf("pattern %0d, chain %0d position %0d (%s): clock pin is %b in the capture cycle",
                                     pattern, chain, position, names[chain][position], clock_high[chain][position]));
                end
            end
        end
        @(negedge raster_clk);
        scan_en = 1'b1;
        vid_d = '0;

        // compare after capture
        pixel_count = 0;
        raster_count = 0;
        pixel_changes = 0;
        raster_changes = 0;
        sample_flops();
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < lengths[chain]; position++) begin
                if (captured[chain][position] !== 1'b0 && captured[chain][position] !== 1'b1) begin
                    report($sformatf("pattern %0d, chain %0d position %0d (%s): functional D is %b before the capture edge",
                                     pattern, chain, position, names[chain][position], captured[chain][position]));
                    unknown++;
                end else if (present_q[chain][position] !== captured[chain][position]) begin
                    report($sformatf("pattern %0d, chain %0d position %0d (%s): Q is %b after the capture edge, D was %b",
                                     pattern, chain, position, names[chain][position], present_q[chain][position],
                                     captured[chain][position]));
                end
                if (pixel[chain][position]) begin
                    pixel_count++;
                    pixel_changes += captured[chain][position] !== loaded[chain][position];
                end else begin
                    raster_count++;
                    raster_changes += captured[chain][position] !== loaded[chain][position];
                end
            end
        end
        compared_pixel += pixel_count;
        compared_raster += raster_count;
        changed_pixel += pixel_changes;
        changed_raster += raster_changes;
        $display("pattern %0d: %0d pixel and %0d raster registers compared, %0d and %0d of them changed by the capture, %0d clocks gated off",
                 pattern, pixel_count, raster_count, pixel_changes, raster_changes, held);
    endtask

    initial begin
        string sdf;
        // optional SDF annotation
        if ($value$plusargs("sdf=%s", sdf)) begin
            $sdf_annotate(sdf, dut);
            $display("scan_capture: delays from %s", sdf);
            if ($test$plusargs("annotate_only")) begin
                $finish;
            end
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        read_flops();
        errors = 0;
        unknown = 0;
        compared_pixel = 0;
        compared_raster = 0;
        changed_pixel = 0;
        changed_raster = 0;

        // test-mode reset
        fill_macros();
        repeat (3) @(negedge raster_clk);
        rst_n = 1;
        @(negedge raster_clk);

        // load, capture, unload loop
        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            shift(pattern < PATTERNS ? pattern : 0, pattern > 0);
            if (pattern == PATTERNS) begin
                break;
            end
            check_load(pattern);
            if (pattern == 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    polarity[chain] = dac_d[chain] ^ present_q[chain][lengths[chain] - 1];
                end
                if ((^polarity) === 1'bx) begin
                    $fatal(1, "scan_capture: FAIL, dac_d[7:0] is %b after the first load", dac_d[CHAINS-1:0]);
                end
            end
            capture(pattern);
        end

        // final verdict
        if (errors != 0) begin
            $fatal(1, "scan_capture: FAIL, %0d mismatches (%0d unknown), %0d pixel and %0d raster captures in %0d patterns",
                   errors, unknown, compared_pixel, compared_raster, PATTERNS);
        end
        $display("scan_capture: PASS, %0d patterns, %0d pixel and %0d raster captures shifted out as the netlist's D inputs gave them, %0d and %0d changed by the capture",
                 PATTERNS, compared_pixel, compared_raster, changed_pixel, changed_raster);
        $finish;
    end

endmodule
