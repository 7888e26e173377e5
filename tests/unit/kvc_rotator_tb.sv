// Rotator unit test

module kvc_rotator_tb;

    localparam MAX_VECTORS = 65536;
    localparam LATENCY = 2;

    reg [79:0] vectors [0:MAX_VECTORS];
    integer    count;
    integer    errors;
    integer    checked;
    integer    cycle;

    reg        clk;
    reg [15:0] key_pair;
    reg [15:0] cosine;
    reg [15:0] sine;
    wire [31:0] result;

    kvc_rotator dut (
        .stage1_clk (clk),
        .stage2_clk (clk),
        .key_pair   (key_pair),
        .cosine     (cosine),
        .sine       (sine),
        .result     (result)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Apply vector n in cycle n and check it LATENCY cycles later
    initial begin
        errors = 0;
        checked = 0;
        $readmemh("tests/cases/rotator_vectors.hex", vectors);
        count = vectors[0][31:0];
        if ((count < 1) || (count > MAX_VECTORS) || (^vectors[count] === 1'bx)) begin
            $fatal(1, "rotator vector file unreadable or count %0d wrong", count);
        end
        $display("rotator: %0d vectors", count);

        for (cycle = 0; cycle < count + LATENCY; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= LATENCY) begin
                check(cycle - LATENCY);
            end
            if (cycle < count) begin
                key_pair = vectors[cycle + 1][79:64];
                cosine = vectors[cycle + 1][63:48];
                sine = vectors[cycle + 1][47:32];
            end
            if ((cycle % 5000) == 0) begin
                $display("rotator: cycle %0d, %0d checked, %0d errors", cycle, checked, errors);
            end
        end

        if (checked != count) begin
            $error("rotator: checked %0d of %0d vectors", checked, count);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "rotator: FAIL, %0d errors", errors);
        end
        $display("rotator: PASS, %0d vectors", checked);
        $finish;
    end

    task check(input integer index);
        reg [79:0] vector;
        begin
            vector = vectors[index + 1];
            checked = checked + 1;
            if (result !== vector[31:0]) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("rotator: vector %0d k1,k0=%h c=%h s=%h: got y1,y0=%h_%h, expected %h_%h",
                             index, vector[79:64], vector[63:48], vector[47:32],
                             result[31:16], result[15:0], vector[31:16], vector[15:0]);
                end
            end
        end
    endtask

endmodule
