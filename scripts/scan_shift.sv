`timescale 1ns/1ps

module scan_shift;

    localparam int CHAINS = 8;
    localparam int EXTRA = 8;
    localparam bit [3:0] PATTERN = 4'b1100;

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

    // shift clock, 25 MHz
    always #20 raster_clk = ~raster_clk;

    int lengths [CHAINS];
    int listed [CHAINS];
    logic [CHAINS-1:0] polarity;
    string path;
    string word;
    int file;
    int chain;
    int length;
    int longest;
    int errors;
    string input_pin;
    string output_pin;

    // back-end chain listing
    task automatic read_chains();
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift: FAIL, no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: FAIL, cannot read %s", path);
        end
        for (int index = 0; index < CHAINS; index++) begin
            lengths[index] = -1;
            listed[index] = 0;
        end
        chain = -1;
        while ($fscanf(file, "%s", word) == 1) begin
            if (word == "chain") begin
                if ($fscanf(file, "%d %s %s %d", chain, input_pin, output_pin, length) != 4 || chain < 0 || chain >= CHAINS) begin
                    $fatal(1, "scan_shift: FAIL, unreadable chain line in %s", path);
                end
                lengths[chain] = length;
            end else if (chain >= 0) begin
                listed[chain]++;
            end
        end
        $fclose(file);
        longest = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (lengths[index] <= 0 || listed[index] != lengths[index]) begin
                $fatal(1, "scan_shift: FAIL, chain %0d has length %0d and %0d registers listed", index, lengths[index], listed[index]);
            end
            if (lengths[index] > longest) begin
                longest = lengths[index];
            end
        end
    endtask

    initial begin
        read_chains();

        // reset chains, read polarity
        repeat (3) @(negedge raster_clk);
        rst_n = 1;
        @(negedge raster_clk);
        polarity = dac_d[CHAINS-1:0];
        if ((^polarity) === 1'bx) begin
            $fatal(1, "scan_shift: FAIL, dac_d[7:0] is %b after the test-mode reset", polarity);
        end

        // After edge k a chain of length L shows the bit that entered at edge k - L + 1.
        errors = 0;
        for (int edge_count = 1; edge_count <= longest + EXTRA; edge_count++) begin
            vid_d[CHAINS-1:0] = {CHAINS{PATTERN[(edge_count - 1) % 4]}};
            @(posedge raster_clk);
            #10;
            for (int index = 0; index < CHAINS; index++) begin
                if (edge_count == lengths[index] - 1 && dac_d[index] !== polarity[index]) begin
                    $display("chain %0d: dac_d[%0d] is %b one edge before the pattern arrives, expected %b", index, index, dac_d[index], polarity[index]);
                    errors++;
                end
                if (edge_count >= lengths[index] && edge_count < lengths[index] + EXTRA
                        && dac_d[index] !== (PATTERN[(edge_count - lengths[index]) % 4] ^ polarity[index])) begin
                    $display("chain %0d: dac_d[%0d] is %b after edge %0d, expected %b", index, index, dac_d[index], edge_count,
                             PATTERN[(edge_count - lengths[index]) % 4] ^ polarity[index]);
                    errors++;
                end
            end
            @(negedge raster_clk);
        end

        // summary and verdict
        for (int index = 0; index < CHAINS; index++) begin
            if (polarity[index]) begin
                $display("chain %0d: %0d registers, vid_d[%0d] to dac_d[%0d], inverted at the pin", index, lengths[index], index, index);
            end else begin
                $display("chain %0d: %0d registers, vid_d[%0d] to dac_d[%0d]", index, lengths[index], index, index);
            end
        end
        if (errors != 0) begin
            $fatal(1, "scan_shift: FAIL, %0d mismatches over %0d shift cycles", errors, longest + EXTRA);
        end
        $display("scan_shift: PASS, 0011 through %0d chains in %0d shift cycles", CHAINS, longest + EXTRA);
        $finish;
    end

endmodule
